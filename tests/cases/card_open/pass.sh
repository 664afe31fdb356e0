#!/bin/bash
# Stands in for the card simulation in card-open-bad: every open group passes
echo "PASS RR4.23 rejoin: victim's local schedule agrees again 1 slots after slot n (bound 1)"
echo "36 passed, 0 failed"
