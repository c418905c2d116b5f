#!/bin/sh
# Copies the frozen sources to build/eco/src and applies the revision's patches to the copy
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/eco
copy=$out/src
cd "$root" || exit 1

trees="rtl tb tests model checks"
patches=$(ls eco/rtl/*.patch eco/tests/*.patch 2> /dev/null)
files=$( (echo design.json; find $trees -type f ! -path '*/__pycache__/*' ! -name '*.pyc') | LC_ALL=C sort)

# content stamp, as the flow's stages keep theirs
# shellcheck disable=SC2086
stamp=$(for file in eco/sources.sh $files $patches; do echo "$file"; cat "$file"; done | sha256sum | cut -d ' ' -f 1)
if [ -d "$copy" ] && [ "$(cat "$out/src.stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "build/eco/src is up to date"
  exit 0
fi

rm -f "$out/src.stamp"
rm -rf "$copy"
mkdir -p "$copy" "$out/run" || exit 1
# shellcheck disable=SC2086
tar cf - $files | (cd "$copy" && tar xf -) || exit 1

# The scripts in the copy write under their own build/, which we keep outside the copy so
# that runs and the trace bench survive a fresh copy.
ln -s ../run "$copy/build"

for patch_file in $patches; do
  if ! patch -p1 -s -N --no-backup-if-mismatch -r - -d "$copy" < "$patch_file"; then
    echo "$patch_file does not apply to the frozen sources"
    exit 1
  fi
  echo "applied $patch_file"
done
# The revision's design file: design.json with every RTL and bench file, and the vectors, taken
# from the patched copy
python3 - "$out/design.json" << 'END' || exit 1
import json, sys
copy = "build/eco/src/"
design = json.load(open("design.json"))
design["files"] = [copy + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [copy + name for name in bench["files"]]
bench["data"] = [copy + name for name in bench["data"]]
bench["plusargs"] = [run + " +vectors=" + copy + "tb/vectors" for run in bench["plusargs"]]
with open(sys.argv[1], "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
END
echo "$stamp" > "$out/src.stamp"
