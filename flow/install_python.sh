#!/usr/bin/env bash
# Install the Python packages of the model and the checks
set -euo pipefail

# Take Debian's packages where the interpreter is managed by the system and pip refuses
if ! python3 -m pip install --quiet --disable-pip-version-check numpy pytest; then
  apt-get update
  apt-get install -y python3-numpy python3-pytest
fi
python3 -c 'import numpy, pytest'
