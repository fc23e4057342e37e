#!/bin/sh
# RTL files under a top module

# Each module lives in a file of its name, so the files are found by the
# module names that appear in the files already found.
rtl=$1
top=$2
shift 2
excluded=" $* "

modules=$(for file in "$rtl"/*.sv; do basename "$file" .sv; done)
found="$top"
queue="$top"
while [ -n "$queue" ]; do
  next=""
  for module in $queue; do
    for word in $(grep -ow -F "$modules" "$rtl/$module.sv" | sort -u); do
      case " $found $excluded " in
        *" $word "*) ;;
        *) found="$found $word"; next="$next $word" ;;
      esac
    done
  done
  queue=$next
done
for module in $found; do
  echo "$rtl/$module.sv"
done | sort
