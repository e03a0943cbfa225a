#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# make_copy.sh    patched copy of the checkout for release 1.2
# -----------------------------------------------------------------------------
# The copy holds every tracked file with the RTL, model and testbench patches
# applied, and keeps its own build folder between runs. Its build/flow links
# release 1.1's final database, where the ECO starts.
set -euo pipefail
cd "$(dirname "$0")/.."

copy=${1:-build/eco1}
fresh=$copy.fresh
rm -rf "$fresh"
mkdir -p "$fresh" "$copy"
git ls-files -z | xargs -0 cp --parents -t "$fresh"

# The patches reach the RTL, the model and its tests, and the testbench only
if grep -h '^+++ ' eco/rtl.patch eco/model.patch eco/tb.patch | grep -v -E '^\+\+\+ b/(rtl|model|tb|tests)/'; then
  echo "ECO copy: a patch reaches beyond rtl/, model/, tests/ and tb/"
  exit 1
fi

for patch in eco/rtl.patch eco/model.patch eco/tb.patch; do
  if ! patch -d "$fresh" -p1 --forward --no-backup-if-mismatch --reject-file=- < "$patch" > "$fresh.patch.log" 2>&1; then
    cat "$fresh.patch.log"
    echo "ECO copy: $patch does not apply"
    exit 1
  fi
  echo "ECO copy: $patch applied ($(grep -c '^patching file' "$fresh.patch.log") files)"
done

# Sources are replaced by content, so that unchanged files keep their dates
rsync -a --checksum --delete --exclude /build/ "$fresh/" "$copy/"
rm -rf "$fresh" "$fresh.patch.log"

mkdir -p "$copy/build/flow"
ln -sfn ../../../flow/6_final.odb "$copy/build/flow/6_final.odb"
echo "ECO copy: $copy"
