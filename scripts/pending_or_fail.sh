#!/bin/bash
# Runs a check of the project's own; a failure passes only where
# signoff/pending lists the check's key, and a pass under a listed key
# fails until the row is removed, so that no stale row stands.
#   scripts/pending_or_fail.sh KEY COMMAND...
# PENDING_FILE names another list (the test cases use it).
set -u
key=$1
shift
pending=${PENDING_FILE:-signoff/pending}
if [ ! -r "$pending" ]; then
    echo "$key: $pending cannot be read"
    exit 1
fi
listed=0
grep -q "^$key[[:space:]]" "$pending" && listed=1
"$@"
status=$?
if [ $status -eq 0 ]; then
    if [ $listed -eq 1 ]; then
        echo "$key passed but $pending lists it: remove the row"
        exit 1
    fi
    exit 0
fi
if [ $status -eq 1 ] && [ $listed -eq 1 ]; then
    echo "$key failed and is listed in $pending"
    exit 0
fi
echo "$key failed (exit $status): only a measured miss (exit 1) that $pending lists may stand"
exit 1
