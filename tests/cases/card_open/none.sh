#!/bin/bash
# Stands in for the card simulation in card-open-bad: the simulation stops without its result line
echo "PASS RR4.23 start-up: every copy reports counting started"
exit 1
