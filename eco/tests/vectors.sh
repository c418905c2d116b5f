#!/bin/sh
# Writes eco/tests/vectors.patch, the ECO revision's bench vectors as a patch on tb/vectors
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/eco/vectors
output=$root/eco/tests/vectors.patch
cd "$root" || exit 1

# sources with the revision's cases
rm -rf "$work"
mkdir -p "$work/src" || exit 1
tar cf - tb/gen_vectors.py model tests | (cd "$work/src" && tar xf -) || exit 1
if ! patch -p1 -s -N --no-backup-if-mismatch -r - -d "$work/src" < eco/tests/reserved_cases.patch; then
  echo "eco/tests/reserved_cases.patch does not apply"
  exit 1
fi

# vectors from the model's ECO revision, replayed once
python3 "$work/src/tb/gen_vectors.py" --revision eco --out "$work/eco" > "$work/generate.log" 2>&1 ||
  { cat "$work/generate.log"; exit 1; }
python3 "$work/src/tb/gen_vectors.py" --check --out "$work/eco" > "$work/check.log" 2>&1 ||
  { cat "$work/check.log"; exit 1; }

# The header line names the revision, so we compare the vectors without it and keep the
# base's files where nothing else differs.
{
  echo "ECO revision vectors for tb/vectors, written by eco/tests/vectors.sh: it copies the"
  echo "sources, applies eco/tests/reserved_cases.patch, runs"
  echo "python3 tb/gen_vectors.py --revision eco and keeps the runs whose vectors differ from"
  echo "the base's. Run it again after any change to the model, the generator or the cases."
  echo
  for file in $(cd tb/vectors && ls | LC_ALL=C sort); do
    grep -v '^//' "tb/vectors/$file" > "$work/base.hex"
    grep -v '^//' "$work/eco/$file" > "$work/eco.hex"
    if ! cmp -s "$work/base.hex" "$work/eco.hex"; then
      diff -u --label "a/tb/vectors/$file" --label "b/tb/vectors/$file" "tb/vectors/$file" "$work/eco/$file"
    fi
  done
} > "$output"
echo "wrote $output: $(grep -c '^+++ ' "$output") files"
