#!/usr/bin/env bash
# Write flow/files.f: packages first, then every design source
set -euo pipefail
cd "$(dirname "$0")/.."

# Simulation models of device primitives live in sim/ecp5, never here. A
# file that also holds a design module, such as a port declaration of a
# device cell for synthesis, is a design source.
models=$(grep -l -E '^module [A-Z0-9]+ ?(#|\()' -r rtl --include='*.sv' | xargs -r grep -L -E '^module [a-z]' || true)
{
  echo rtl/pim_pkg.sv
  echo rtl/gen/pim_coeffs_pkg.sv
  grep -l '^package' -r rtl --include='*.sv' | sort | grep -v -e '^rtl/pim_pkg.sv$' -e '^rtl/gen/pim_coeffs_pkg.sv$'
  grep -L '^package' -r rtl --include='*.sv' | sort | grep -v -F -x -e "${models:-none}"
} > flow/files.f
echo "files.f: $(wc -l < flow/files.f) files${models:+, left out as models: $models}"
