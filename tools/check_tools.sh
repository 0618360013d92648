#!/usr/bin/env bash
# the machine's own tools, which no package serves
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
    if ! command -v "$tool" > /dev/null; then
        echo "ci: $tool is not installed"
        status=1
    fi
done
exit $status
