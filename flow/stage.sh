#!/usr/bin/env bash
# ============================================================================
# stage.sh
# Run a flow stage when the content of its inputs changes
# ============================================================================
#
# stage.sh STAMP SETTINGS --in FILE... --out FILE... -- COMMAND...
set -euo pipefail

stamp=$1
settings=$2
shift 2

inputs=()
outputs=()
list=none
while [ $# -gt 0 ]; do
  case $1 in
    --in)  list=in ;;
    --out) list=out ;;
    --)    shift; break ;;
    *)     if [ $list = in ]; then inputs+=("$1"); else outputs+=("$1"); fi ;;
  esac
  shift
done

# Hash of the settings and of every input's content
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stage.sh: missing input $file" >&2
    exit 1
  fi
done
hash=$( { echo "$settings"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

# Up to date when the stamp matches and every output is there
fresh=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || fresh=no
for file in "${outputs[@]}"; do
  [ -f "$file" ] || fresh=no
done
if [ $fresh = yes ]; then
  echo "stage.sh: $(basename "$stamp" .stamp) is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
for file in "${outputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stage.sh: $(basename "$stamp" .stamp) did not write $file" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "stage.sh: $(basename "$stamp" .stamp) took $(( $(date +%s) - start )) s"
