#!/bin/bash
# Runs a check of the project's own; a failure passes only where
# signoff/pending lists the check's key.
#   scripts/pending_or_fail.sh KEY COMMAND...
set -u
key=$1
shift
"$@"
status=$?
if [ $status -eq 0 ]; then
    exit 0
fi
if [ $status -eq 1 ] && grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "$key failed and is listed in signoff/pending"
    exit 0
fi
echo "$key failed (exit $status): only a measured miss (exit 1) that signoff/pending lists may stand"
exit 1
