#!/usr/bin/env bash
# The team's tools and the open tools that the flow calls; a missing one fails the run
status=0
for command in gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout; do
  if ! command -v "$command" > /dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
