#!/usr/bin/env bash
# The installed design tools that the flows call; a missing one fails CI
set -euo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
  command -v "$tool" >/dev/null 2>&1 || { echo "missing tool: $tool"; exit 1; }
done
