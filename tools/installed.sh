#!/usr/bin/env bash
# the implementation tools come with the machine; stop early if one is missing
set -euo pipefail
for command in gatesyn laypnr eqcheck poppy; do
    command -v "$command" >/dev/null || { echo "tools: $command is not installed"; exit 1; }
done
test -d "${FLOW_HOME:-/nonexistent}" || { echo "tools: the layout flow is not installed (FLOW_HOME)"; exit 1; }
test -d "${PDK_ROOT:-/nonexistent}/ihp-sg13g2" || { echo "tools: the IHP SG13G2 kit is not installed (PDK_ROOT)"; exit 1; }
