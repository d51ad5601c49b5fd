#!/bin/sh
# Each bad input must make its script fail.
status=0
expect_failure() {
  if "$@" > /dev/null 2>&1; then
    echo "passed but should fail: $*"
    status=1
  else
    echo "fails as it should: $*"
  fi
}

expect_failure python3 scripts/power/classes.py tests/cases/power/unknown_cell.tsv
expect_failure python3 scripts/power/classes.py tests/cases/power/empty.tsv
expect_failure python3 scripts/power/classes.py tests/cases/power/absent.tsv
expect_failure python3 scripts/timing/hold_difference.py tests/cases/timing/flow_two.tsv tests/cases/timing/signoff_one.tsv
expect_failure python3 scripts/timing/hold_difference.py tests/cases/timing/flow_two.tsv tests/cases/timing/signoff_garbled.tsv
exit $status
