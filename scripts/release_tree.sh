#!/usr/bin/env bash
# Usage: release_tree.sh TREE COMMIT
# Makes TREE a git worktree of COMMIT, its whole tree, for rebuilding an
# earlier release. A TREE that is already a worktree of this repository at
# COMMIT with no change to a tracked file is kept; anything else at TREE is
# removed and the worktree made anew. Exits 1 if TREE does not end at COMMIT
# with a clean tree.
set -euo pipefail
tree=$1
commit=$(git rev-parse --verify "$2^{commit}")
common=$(realpath "$(git rev-parse --git-common-dir)")

valid() {
  [ -d "$tree" ] || return 1
  local top
  top=$(git -C "$tree" rev-parse --show-toplevel 2>/dev/null) || return 1
  [ "$(realpath "$top")" = "$(realpath "$tree")" ] || return 1
  [ "$(realpath "$(git -C "$tree" rev-parse --git-common-dir)")" = "$common" ] || return 1
  [ "$(git -C "$tree" rev-parse HEAD)" = "$commit" ] || return 1
  [ -z "$(git -C "$tree" status --porcelain --untracked-files=no)" ]
}

if valid; then
  echo "release tree: $tree is a clean worktree of $commit, kept"
else
  rm -rf "$tree"
  git worktree prune
  mkdir -p "$(dirname "$tree")"
  git worktree add --detach "$tree" "$commit" > /dev/null
  valid || { echo "release tree: $tree is not a clean worktree of $commit FAIL"; exit 1; }
  echo "release tree: $tree made, a worktree of $commit"
fi
