#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")"
exec python3 run_tests.py "$@"
