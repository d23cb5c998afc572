#!/bin/sh
# Proves two combinational modules named cut equal, for the ECO stage's cut (scripts/eco_cones.py --prover).
# Exit 0: equal; 1: different; anything else: no answer. eqcheck refuses a path through a symbolic link and inputs
# in its working folder, so it runs in the real folder above the pair's own.
set -u
golden=$(realpath "$1") || exit 5
candidate=$(realpath "$2") || exit 5
pair=$(dirname "$golden")
cd "$(dirname "$pair")" || exit 5
exec eqcheck "$golden" "$candidate" --top cut --paired --threads 1 --wall 120 --report "$pair/eqcheck.json"
