#!/usr/bin/env bash
# Installs what the tests and the release steps use beyond the machine's flow tools:
# pytest for the model's tests and rumur (Debian's package) for the Murphi models.
# Called by .ci/run and by make full; fails plainly when a tool cannot be had.
set -euo pipefail

export PIP_NO_CACHE_DIR=1
python3 -m pip install --quiet --disable-pip-version-check "pytest>=7"

if ! command -v rumur > /dev/null; then
    if [ "$(id -u)" = 0 ]; then SUDO=""; else SUDO="sudo"; fi
    export DEBIAN_FRONTEND=noninteractive
    $SUDO apt-get update -qq
    $SUDO apt-get install -y -qq rumur > /dev/null
fi

# the flow's tools come with the machine image
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog rumur cc make git; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
python3 -c "import pytest" || { echo "missing python package: pytest"; exit 1; }
