#!/bin/sh
# every tool that CI calls, found on PATH
for tool in make python3 sha256sum gatesyn laypnr eqcheck poppy openroad klayout verilator signoff; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "ci: $tool is not installed" >&2
        exit 1
    fi
done
