#!/bin/sh
echo "FAILED with 1 errors"
echo "FAIL"
echo "BENCH FAIL 1 errors"
