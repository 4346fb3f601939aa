#!/bin/bash
# A failing check whose key the pending list does not hold must fail, and
# a check that could not run (exit 2) must fail even under a listed key.
list=$(mktemp)
printf 'four_state:listed_miss    a row that this case lists\n' > "$list"
PENDING_FILE=$list scripts/pending_or_fail.sh four_state:not_listed false
unlisted=$?
PENDING_FILE=$list scripts/pending_or_fail.sh four_state:listed_miss false
listed=$?
PENDING_FILE=$list scripts/pending_or_fail.sh four_state:listed_miss bash -c 'exit 2'
crashed=$?
rm -f "$list"
if [ $unlisted -ne 1 ] || [ $listed -ne 0 ] || [ $crashed -ne 1 ]; then
    echo "pending_or_fail_unlisted FAIL: unlisted exit $unlisted, listed exit $listed, crash exit $crashed"
    exit 1
fi
echo "pending_or_fail_unlisted refused both"
