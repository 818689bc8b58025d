#!/usr/bin/env bash
# Four-state simulation hook
#
# Usage: tools/simulate.sh --files LIST --top MODULE [--seed N]
#            [--random-start N] [--param NAME=VALUE]... [+plusarg]...
set -u

files=""
top=""
options=(--threads 2)

# Translate the generic options
while [ $# -gt 0 ]; do
    case "$1" in
        --files) files=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --seed) options+=(--seed "$2"); shift 2 ;;
        --random-start) options+=("--two-state=random:$2" --two-state-scope "$top"); shift 2 ;;
        --param) options+=(-G "$2"); shift 2 ;;
        +*) options+=("$1"); shift ;;
        *) echo "simulate: unknown option $1" >&2; exit 2 ;;
    esac
done

if [ -z "$files" ] || [ -z "$top" ]; then
    echo "simulate: --files and --top are required" >&2
    exit 2
fi

exec poppy sim -f "$files" --top "$top" "${options[@]}"
