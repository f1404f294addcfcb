#!/usr/bin/env bash
# ============================================================================
# install_tools.sh    Tools that the flow and the checks need
# ============================================================================
set -u

# Debian packages: installed when missing
packages=()
command -v iverilog >/dev/null || packages+=(iverilog)
command -v make     >/dev/null || packages+=(make)
command -v gunzip   >/dev/null || packages+=(gzip)
command -v python3  >/dev/null || packages+=(python3)
if [ ${#packages[@]} -gt 0 ]; then
    apt-get update -q && apt-get install -y -q "${packages[@]}" || exit 1
fi

# EDA tools of the machine image: the flow cannot run without them
missing=0
for tool in yosys openroad verilator iverilog klayout signoff python3; do
    if command -v "$tool" >/dev/null; then
        printf '%-10s %s\n' "$tool" "$(command -v "$tool")"
    else
        echo "FAIL: $tool is not installed"
        missing=1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "FAIL: FLOW_HOME does not hold the ASAP7 platform"
    missing=1
fi
exit $missing
