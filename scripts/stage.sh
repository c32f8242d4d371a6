#!/bin/sh
# ----------------------------------------------------------------
# stage.sh : content-hash stamps for flow stages
# ----------------------------------------------------------------
# stage.sh check STAMP FILES..   exit 0 when STAMP holds the hash of FILES
# stage.sh write STAMP FILES..   record the hash of FILES in STAMP
set -eu

action=$1
stamp=$2
shift 2

for file in "$@"; do
    if [ ! -r "$file" ]; then
        echo "stage.sh: cannot read $file" >&2
        exit 2
    fi
done
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

case $action in
    check) [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] ;;
    write) echo "$digest" > "$stamp" ;;
    *)     echo "stage.sh: unknown action $action" >&2; exit 2 ;;
esac
