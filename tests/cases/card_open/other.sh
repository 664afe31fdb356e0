#!/bin/bash
# Stands in for the card simulation in card-open-bad: a check other than the open one fails
echo "FAIL RR4.23 cells: copy 1 configured a request twice"
echo "FAIL RR4.23 rejoin: victim's local schedule agrees again 4 slots after slot n (bound 1)"
echo "35 passed, 2 failed"
exit 1
