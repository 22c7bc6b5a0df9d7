#!/bin/bash
# Hand-off step inputs
set -u

# Hash the inputs into FILE, and touch FILE only when a hash changes, so that a step reruns only when the content of
# one of its inputs changes. A missing input stops the step with its name.
if [ $# -lt 2 ]; then
  echo "handoff: usage: scripts/handoff_inputs.sh FILE INPUT..."
  exit 2
fi
file=$1
shift
missing=0
for input in "$@"; do
  if [ ! -e "$input" ]; then
    echo "handoff: missing $input"
    missing=$((missing + 1))
  fi
done
if [ "$missing" -gt 0 ]; then
  echo "handoff: $missing inputs of $(basename "$file" .inputs) are missing; build the level's routed results first"
  exit 1
fi

mkdir -p "$(dirname "$file")"
sha256sum "$@" > "$file.new" || exit 1
if cmp -s "$file.new" "$file"; then
  rm "$file.new"
else
  mv "$file.new" "$file"
  echo "handoff: $(basename "$file" .inputs) inputs changed"
fi
