#!/bin/bash
# Fails unless every tool that the flow and the checks call is on PATH.
missing=()
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout; do
  command -v "$tool" > /dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -ne 0 ]; then
  echo "not installed: ${missing[*]}"
  exit 1
fi
