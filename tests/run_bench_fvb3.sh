#!/bin/sh
# The slice bench with the banks at FVB_DEPTH 3: every run must pass, and its figures are printed
exec env FVB_DEPTH=3 sh "$(dirname "$0")/run_bench.sh"
