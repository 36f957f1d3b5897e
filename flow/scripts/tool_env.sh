#!/bin/bash
# Runs one tool of the flow with the flow's settings (FLOW_EXPORTS), a
# stage's own settings and a fixed PATH, and nothing else of the caller's
# environment: flow/scripts/tool_env.sh TOOL ARGUMENTS...
#
# OpenROAD's results depend on the layout of its heap, and that layout on
# the size of the environment: the detailed placer's mirroring on one
# database took 9,776 or 9,778 cells as a variable of 60 or 140 bytes was
# added, and the two runs of one commit then differed by 0.6 ns of setup
# slack after routing. With this wrapper a stage sees the same environment
# from any shell, in CI and in a release checkout.
set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: tool_env.sh TOOL [ARGUMENTS...]" >&2
  exit 2
fi
tool=$(command -v "$1") || { echo "tool_env.sh: no tool '$1' on PATH" >&2; exit 127; }
shift

# settings that a single stage gives on its command line
stage_names="CORNER MODE ECO_ROUND EXTRACT_STAGE QT_QPA_PLATFORM"

keep=()
for name in ${FLOW_EXPORTS:-} $stage_names ${TOOL_ENV_KEEP:-}; do
  if [[ -v $name ]]; then
    keep+=("$name=${!name}")
  fi
done

exec env -i PATH=/usr/local/bin:/usr/bin:/bin LC_ALL=C "${keep[@]}" "$tool" "$@"
