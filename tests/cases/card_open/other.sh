#!/bin/bash
# Stands in for the card simulation in card-open-bad: a check other than the fault's fails
echo "FAIL T4.5 cells: a request configured twice"
echo "FAIL T5.7 snapshot: copy 1: 1 of 120 snapshots differ"
echo "FAIL T6.1 grant frames: 1 of 69 slots outside the pop + 16 or 17"
echo "FAIL T4.5.read frames: 1 grant frame without (10, 9)"
echo "2 passed, 4 failed"
exit 1
