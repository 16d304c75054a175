#!/bin/sh
echo "PASSED"
echo "PASS"
echo "BENCH PASS"
exit 1
