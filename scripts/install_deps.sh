#!/usr/bin/env bash
# Packages the project's own scripts use beyond the machine's tool set
set -euo pipefail

missing=()
python3 -c "import docutils" 2>/dev/null || missing+=(python3-docutils)
command -v rsync >/dev/null || missing+=(rsync)
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi
