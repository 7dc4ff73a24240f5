#!/bin/bash
# Stage stamps by content
#
# stamp.sh check RESULTS STAGE FILE...   clears the stage and every later one when the files' content differs from
#                                       the stamp of the last good run, and otherwise touches its results, so that
#                                       the flow's own date rules don't redo it
# stamp.sh fresh RESULTS STAGE FILE...   succeeds only when the stage's stamp matches the files' content
# stamp.sh resume RESULTS STAGE FILE...  succeeds only when a started, unfinished run of the stage began with the
#                                       files' content (its pending stamp matches), so that it may be continued
# stamp.sh continue RESULTS STAGE FILE... succeeds when the stage began with the files' content, stopped (as resume)
#                                       or ended, and then clears the later stages
# stamp.sh write RESULTS STAGE FILE...   records, after the stage has run, the content it was started with
set -euo pipefail

action=$1
results=$2
stage=$3
shift 3

# The eco stage writes 5_route.odb, the database that ORFS's finish stage reads
stages=(synth floorplan place cts grt route eco finish)
prefixes=("1_" "2_" "3_" "4_" "5_1_" "5_2_ 5_3_" "5_4_ 5_route" "6_")

# Hash the input files and the settings that reach the flow
digest=$( (for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: input $file of stage $stage is missing" >&2
    exit 1
  fi
  echo "== $file"
  cat "$file"
done) | sha256sum | cut -d' ' -f1)
stamp=$results/stamp.$stage

case $action in
  check)
    index=-1
    for i in "${!stages[@]}"; do
      [ "${stages[$i]}" = "$stage" ] && index=$i
    done
    if [ $index -lt 0 ]; then
      echo "stamp: unknown stage $stage" >&2
      exit 1
    fi
    if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
      # Leave the scan netlist alone, because the shortened outline's synthesis reads it and would be redone
      for prefix in ${prefixes[$index]}; do
        for file in "$results"/$prefix*; do
          case $file in
            *_scan.v*) ;;
            *) [ -e "$file" ] && touch "$file" ;;
          esac
        done
      done
      exit 0
    fi
    echo "stamp: inputs of $stage changed or not recorded, clearing $stage and later stages"
    for ((i = index; i < ${#stages[@]}; i++)); do
      for prefix in ${prefixes[$i]}; do
        rm -f "$results"/$prefix*
      done
      rm -f "$results/stamp.${stages[$i]}"
    done
    mkdir -p "$results"
    echo "$digest" > "$stamp.pending"
    ;;
  fresh)
    # Succeed when the stage's stamp matches its inputs
    [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]
    ;;
  resume)
    # Succeed when the stage was started with these inputs and has not finished
    if [ ! -f "$stamp.pending" ] || [ "$(cat "$stamp.pending")" != "$digest" ]; then
      echo "stamp: no unfinished $stage started with the current inputs" >&2
      exit 1
    fi
    ;;
  continue)
    # Succeed when the stage was started with these inputs, whether it stopped or ended. An ended stage is being
    # taken further (a detailed route given more passes), so the later stages' results and stamps are cleared.
    if [ -f "$stamp.pending" ] && [ "$(cat "$stamp.pending")" = "$digest" ]; then
      exit 0
    fi
    if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
      echo "stamp: no $stage started with the current inputs" >&2
      exit 1
    fi
    index=-1
    for i in "${!stages[@]}"; do
      [ "${stages[$i]}" = "$stage" ] && index=$i
    done
    for ((i = index + 1; i < ${#stages[@]}; i++)); do
      for prefix in ${prefixes[$i]}; do
        case " ${prefixes[$index]} " in
          *" $prefix "*) ;;
          *) rm -f "$results"/$prefix* ;;
        esac
      done
      rm -f "$results/stamp.${stages[$i]}"
    done
    echo "stamp: $stage ended with the current inputs; later stages cleared so that it can go on"
    ;;
  write)
    # Record the content that the stage was started with
    if [ -f "$stamp.pending" ]; then
      mv "$stamp.pending" "$stamp"
    fi
    ;;
  *)
    echo "stamp: unknown action $action" >&2
    exit 1
    ;;
esac
