#!/usr/bin/env bash
# Tools that the flow and CI take from the machine
set -u
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad sta klayout verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
