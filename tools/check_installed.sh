#!/usr/bin/env bash
# Every tool that the landing checks call must be installed.
status=0
for tool in signoff gatesyn laypnr eqcheck poppy python3 make; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
