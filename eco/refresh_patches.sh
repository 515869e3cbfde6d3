#!/bin/bash
# Refresh the ECO patches against the current sources

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Stack the patches on a copy, letting patch absorb moved context
echo "refresh: copying the sources to $work"
mkdir "$work/base"
cp -r rtl tb model scripts tests design.json "$work/base/"
previous=base
for name in bench_cases eco1 eco2 eco3; do
    cp -r "$work/$previous" "$work/$name"
    echo "refresh: applying eco/$name.patch"
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$work/$name" -i "$root/eco/$name.patch" | sed 's/^/  /'
    if find "$work/$name" -name '*.rej' | grep -q .; then
        echo "refresh: eco/$name.patch left rejects; merge it by hand"
        exit 1
    fi
    previous=$name
done

# Write each patch as the difference between its two trees
cd "$work"
write_patch() {
    ln -s "$1" "$3"
    ln -s "$2" "$4"
    status=0
    diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' "$3" "$4" > "$root/eco/$5.patch" || status=$?
    rm "$3" "$4"
    if [ "$status" -gt 1 ]; then
        echo "refresh: diff failed on eco/$5.patch"
        exit 1
    fi
    echo "refresh: wrote eco/$5.patch"
}
write_patch base bench_cases a b bench_cases
write_patch bench_cases eco1 a b eco1
write_patch eco1 eco2 b c eco2
write_patch eco2 eco3 c d eco3

# ECO 2 must also stand on the base alone
cp -r bench_cases eco2_alone
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d eco2_alone -i "$root/eco/eco2.patch" > /dev/null \
    || { echo "refresh: eco/eco2.patch does not apply to the base alone"; exit 1; }
# ECO 3 without ECO 1 (the speed grade's build without ECO 1) is eco/eco3_alone.patch, merged by hand
# from eco/eco3.patch, since their bench lists differ: it must apply to ECO 2 on the base alone
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d eco2_alone -i "$root/eco/eco3_alone.patch" > /dev/null \
    || { echo "refresh: eco/eco3_alone.patch does not apply to ECO 2 on the base alone; merge it again by hand"; exit 1; }
echo "refresh: done; build each level with scripts/eco_sources.py to confirm"
