#!/bin/bash
# bad input of the hand-off read-back: a copy of the hand-off folder whose slow SPEF stops halfway, after the
# last whole net, so that the file still parses and a timer takes it without complaint. The manifest is left
# as it was. The read-back must fail on the checksum and on the nets left without parasitics at the slow
# corner, and this script fails if it does not.
set -u
cd "$(dirname "$0")/../.."

[ $# -eq 2 ] || { echo "usage: tests/cases/views_truncated_spef.sh HANDOFF_FOLDER DATABASE.odb" >&2; exit 1; }
handoff=${1%/}
database=$2
broken=${handoff}_truncated_spef
[ -f "$handoff/foggia_slow.spef" ] || { echo "$handoff/foggia_slow.spef does not exist"; exit 1; }

# broken copy
# the other files are hard links, so the large views are not copied, and the SPEF is written anew rather
# than cut in place, which would cut the original through its link.
rm -rf "$broken"
mkdir -p "$broken"
ln "$handoff"/* "$broken"/ || { echo "the hand-off could not be linked into $broken"; exit 1; }
rm "$broken/foggia_slow.spef"
size=$(stat -c %s "$handoff/foggia_slow.spef")
end=$(head -c $((size / 2)) "$handoff/foggia_slow.spef" | grep -b -x '\*END' | tail -1 | cut -d: -f1)
[ -n "$end" ] || { echo "no *END in the first half of $handoff/foggia_slow.spef"; exit 1; }
head -c $((end + 5)) "$handoff/foggia_slow.spef" > "$broken/foggia_slow.spef"
echo "broken: foggia_slow.spef cut after $((end + 5)) of $size bytes," \
  "$(grep -c '^\*D_NET' "$broken/foggia_slow.spef") of $(grep -c '^\*D_NET' "$handoff/foggia_slow.spef") nets, in $broken"

scripts/views_check.sh "$broken" "$database"
if [ $? -eq 0 ]; then
  echo "views_truncated_spef: the read-back passed a truncated SPEF"
  exit 1
fi
echo "views_truncated_spef: the read-back failed, as it must"
