#!/bin/sh
# Regenerate the testbench scripts from the reference model
set -e
cd "$(dirname "$0")/../.."
python3 model/mee_cases.py tests/cases "$@"
