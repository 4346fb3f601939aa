#!/bin/bash
# A check that passes while the pending list still carries its key must
# fail, so that a stale row is removed; the same pass without the row, and
# a listed miss, must pass.
list=$(mktemp)
printf 'demo:level\ta miss that was fixed\n' > "$list"
PENDING_FILE=$list scripts/pending_or_fail.sh demo:level true
stale=$?
PENDING_FILE=$list scripts/pending_or_fail.sh demo:other true
clean=$?
PENDING_FILE=$list scripts/pending_or_fail.sh demo:level false
listed=$?
PENDING_FILE=/nonexistent/pending scripts/pending_or_fail.sh demo:level false
missing=$?
rm -f "$list"
if [ $stale -ne 1 ] || [ $clean -ne 0 ] || [ $listed -ne 0 ] || [ $missing -ne 1 ]; then
    echo "pending_or_fail_stale FAIL: stale exit $stale, clean exit $clean, listed exit $listed, no list exit $missing"
    exit 1
fi
echo "pending_or_fail_stale refused the stale row and the missing list"
