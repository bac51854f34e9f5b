#!/usr/bin/env bash
# All-layer build tree of a change request

set -euo pipefail

cloned=""
fail() {
  echo "[tree] FAIL: $*" >&2
  [ -z "$cloned" ] || echo "[tree] $cloned is incomplete: remove it before you make the tree again" >&2
  exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 REQUEST DIR [BUILD]" >&2
  echo "  clones this commit into DIR with eco/REQUEST's RTL and testbench in place of the released files;" >&2
  echo "  BUILD, when given, becomes DIR/build" >&2
  exit 2
fi
request=$1
tree=$2
build=${3:-}

# Find the repository and its commit
root=$(git -C "$(dirname "$(realpath "$0")")" rev-parse --show-toplevel) || fail "no repository around $0"
commit=$(git -C "$root" rev-parse HEAD)
[ -n "$request" ] && [[ "$request" != */* ]] || fail "'$request' is not a request name"
git -C "$root" cat-file -e "$commit:eco/$request/rtl" 2>/dev/null \
  || fail "commit $commit has no eco/$request/rtl"
if [ -n "$(git -C "$root" status --porcelain -- "eco/$request")" ]; then
  echo "[tree] note: eco/$request has changes that are not committed, and the tree leaves them out"
fi

# Refuse a tree that already holds something
if [ -e "$tree" ] && [ -n "$(ls -A "$tree")" ]; then
  fail "$tree exists and is not empty"
fi

# Clone the commit
echo "[tree] cloning $root at $commit into $tree"
git clone --quiet --no-hardlinks --no-checkout "$root" "$tree"
git -C "$tree" checkout --quiet --detach "$commit"
tree=$(realpath "$tree")
cloned=$tree
eco=$tree/eco/$request

# Put the request's files over their namesakes
replace_files() {
  local kind=$1 count=0 file name
  while IFS= read -r file; do
    name=${file#"$eco/"}
    [ -f "$tree/$name" ] || fail "eco/$request/$name has no namesake $name in the release"
    if cmp -s "$file" "$tree/$name"; then
      echo "[tree] $name: same as the released file"
    else
      echo "[tree] $name: replaced by eco/$request/$name"
    fi
    cp "$file" "$tree/$name"
    count=$((count + 1))
  done < <(find "$eco/$kind" -type f | sort)
  [ $count -gt 0 ] || fail "eco/$request/$kind holds no file"
  echo "[tree] $kind: $count files from eco/$request"
}

replace_files rtl
if [ -d "$eco/tb" ]; then
  replace_files tb
else
  echo "[tree] tb: eco/$request has no tb/, the released testbench stays"
fi

# Check the request's lists and append its bench runs to design.json
python3 - "$tree" "$request" <<'EOF'
import json
import os
import sys
import tomllib

tree, request = sys.argv[1:]
eco = os.path.join("eco", request)


def fail(message):
    print(f"[tree] FAIL: {message}", file=sys.stderr)
    sys.exit(1)


added = []
path = os.path.join(tree, eco, "request.toml")
if not os.path.isfile(path):
    print(f"[tree] note: {eco} has no request.toml, so the bench keeps the released runs")
else:
    try:
        with open(path, "rb") as handle:
            fields = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{eco}/request.toml cannot be read: {error}")
    for key in ("rtl", "tb", "plusargs"):
        value = fields.get(key, [])
        if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
            fail(f"{eco}/request.toml: {key} is not a list of strings")
    for key in ("rtl", "tb"):
        for name in fields.get(key, []):
            if not name.startswith(key + "/") or not os.path.isfile(os.path.join(tree, eco, name)):
                fail(f"{eco}/request.toml names {name}, which {eco}/{key}/ does not hold")
        folder = os.path.join(tree, eco, key)
        if key in fields and os.path.isdir(folder):
            for base, _, files in os.walk(folder):
                for file in files:
                    name = os.path.relpath(os.path.join(base, file), os.path.join(tree, eco))
                    if name not in fields[key]:
                        print(f"[tree] note: {eco}/{name} is copied but not listed under {key} in request.toml")
    added = fields.get("plusargs", [])
    if not added:
        print(f"[tree] note: {eco}/request.toml has no plusargs, so the bench keeps the released runs")

design_path = os.path.join(tree, "design.json")
with open(design_path) as handle:
    design = json.load(handle)
released = design.get("bench", {}).get("plusargs")
if not isinstance(released, list):
    fail("design.json has no bench plusargs")
again = [run for run in added if run in released or added.count(run) > 1]
if again:
    fail(f"{eco}/request.toml repeats bench runs: {', '.join(sorted(set(again)))}")
if added:
    design["bench"]["plusargs"] = released + added
    with open(design_path, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"[tree] design.json: bench runs {len(released)} released and {len(added)} added:")
    for run in added:
        print(f"[tree]   {run}")
else:
    print(f"[tree] design.json: bench keeps its {len(released)} released runs")
EOF

# Link the build folder
if [ -n "$build" ]; then
  mkdir -p "$build"
  ln -s "$(realpath "$build")" "$tree/build"
  echo "[tree] build -> $(realpath "$build")"
fi

echo "[tree] files changed against $commit:"
git -C "$tree" status --short | sed 's/^/[tree]   /'
echo "[tree] done: $tree"
