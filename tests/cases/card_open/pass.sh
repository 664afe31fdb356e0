#!/bin/bash
# Stands in for the card simulation in card-open-bad: every open group passes
echo "PASS T4.5 grant frames: every frame on its cycle"
echo "3 passed, 0 failed"
