#!/bin/sh
# Fails a stage whose log shows an error, or a constraint or query that matched nothing.
log="$1"
[ -s "$log" ] || { echo "missing log $log"; exit 1; }

fatal='^\[ERROR |^Error:|\[WARNING STA-03(49|51|54|55|61|63|66)\]|SDC-002'
if grep -En "$fatal" "$log"; then
    echo "$log: the lines above stop the flow"
    exit 1
fi
exit 0
