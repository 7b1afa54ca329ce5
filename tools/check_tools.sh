#!/bin/bash
# Fails when a tool that the project runs is missing from the machine.
set -euo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad python3 make; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
