#!/bin/bash
# A failing check whose key signoff/pending does not list must fail, and
# a check that could not run (exit 2) must fail even under a listed key.
scripts/pending_or_fail.sh four_state:not_listed false
unlisted=$?
scripts/pending_or_fail.sh four_state:levin_bwm bash -c 'exit 2'
crashed=$?
if [ $unlisted -ne 1 ] || [ $crashed -ne 1 ]; then
    echo "pending_or_fail_unlisted FAIL: unlisted exit $unlisted, crash exit $crashed"
    exit 1
fi
echo "pending_or_fail_unlisted refused both"
