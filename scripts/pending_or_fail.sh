#!/bin/bash
set -u
key=$1
shift
# test cases give a list of their own
pending=${PENDING_FILE:-signoff/pending}
if [ ! -r "$pending" ]; then
    echo "$key: $pending cannot be read"
    exit 1
fi
listed=0
grep -q "^$key[[:space:]]" "$pending" && listed=1

"$@"
status=$?

# A pass under a listed key fails, so that no stale row stands.
if [ $status -eq 0 ]; then
    if [ $listed -eq 1 ]; then
        echo "$key passed but $pending lists it: remove the row"
        exit 1
    fi
    exit 0
fi

# only a measured miss (exit 1) may stand, and only where it is listed
if [ $status -eq 1 ] && [ $listed -eq 1 ]; then
    echo "$key failed and is listed in $pending"
    exit 0
fi
echo "$key failed (exit $status): only a measured miss (exit 1) that $pending lists may stand"
exit 1
