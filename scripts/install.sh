#!/usr/bin/env bash
set -euo pipefail

# Debian packages the project's scripts use
packages="make patch python3 rsync tcl"
missing=""
for package in $packages; do
    dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
    apt-get update -qq
    apt-get install -y -qq $missing
fi

# Installed tools the flow and sign-off need
for command in signoff openroad klayout verilator; do
    command -v "$command" >/dev/null || { echo "missing tool: $command"; exit 1; }
done
make -s tools-check
