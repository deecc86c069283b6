#!/bin/sh
# Fails a layout stage whose log shows an error, a constraint that matches
# nothing, an untimed endpoint or a cell left off the supply.
log=$1
status=0
if grep -E '^\[ERROR|^Error' "$log"; then
  status=1
fi
if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
  echo "$log: a constraint matches nothing"
  status=1
fi
if grep -E '^Warning: There (is|are) [0-9]+ unconstrained endpoints?' "$log"; then
  echo "$log: untimed endpoints"
  status=1
fi
if grep -E '^\[WARNING PSM-0039\]' "$log" | head -5 | grep .; then
  echo "$log: cells off the supply"
  status=1
fi
exit $status
