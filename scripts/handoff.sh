#!/usr/bin/env bash
# Hand-off views for chip integration
set -u -o pipefail
cd "$(dirname "$0")/.."
out=${HANDOFF_OUT:-build/handoff}
signoff_dir=${HANDOFF_SIGNOFF:-build/signoff}
levels=${HANDOFF_LEVELS:-zfe_partition zfe}
partition_build=${HANDOFF_PARTITION_BUILD:-build/zfe_partition}
top_build=${HANDOFF_TOP_BUILD:-build/zfe}
openroad=${OPENROAD:-openroad}
threads=${HANDOFF_THREADS:-3}
failures=()
logs=$out/logs
mkdir -p "$logs"

# Name the checkout, marked when tracked files differ from its commit
commit=$(git rev-parse HEAD 2>/dev/null) || commit=unknown
if [ "$commit" != unknown ] && ! git diff --quiet HEAD -- 2>/dev/null; then
  commit="$commit-dirty"
fi
echo "handoff: commit $commit, views into $out"

# Add a manifest row for a written file: file, content, source
record() {
  local sum
  sum=$(sha256sum "$dir/$1" | cut -d' ' -f1)
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "$commit" "$run" "$sum" >> "$manifest"
  echo "handoff: $level: $1 ($2)"
}

# Mark a view that could not be written: file, content, reason
fail() {
  printf '%s\t%s\tnot written: %s\t%s\t%s\t-\n' "$1" "$2" "$3" "$commit" "$run" >> "$manifest"
  echo "handoff: FAIL $level: $1 not written: $3"
  failures+=("$level/$1")
}

# Copy a view that the flow wrote: source, file, content, and "any" for one
# that may be older than the final database
copy_view() {
  if [ ! -s "$1" ]; then
    fail "$2" "$3" "$1 is missing or empty"
  elif [ "${4:-}" != any ] && [ "$1" -ot "$database" ]; then
    fail "$2" "$3" "$1 is older than $database"
  else
    cp "$1" "$dir/$2"
    record "$2" "$3" "$1"
  fi
}

# Run one OpenROAD session of scripts/handoff_views.tcl: log name, then its settings
views_session() {
  local name=$1 log=$logs/${level}_$1.log start
  shift
  start=$(date +%s)
  echo "handoff: $level: session $name started $(date +%T)"
  if env THREADS="$threads" HANDOFF_DESIGN="$level" HANDOFF_DIR="$dir" HANDOFF_DATABASE="$database" "$@" \
      "$openroad" -exit -no_init -threads "$threads" scripts/handoff_views.tcl > "$log" 2>&1; then
    echo "handoff: $level: session $name took $(( $(date +%s) - start )) s, log $log"
    session_log=""
  else
    tail -n 20 "$log"
    echo "handoff: $level: session $name FAILED, log $log"
    session_log=$log
  fi
}

# Record a file that a session wrote: file, content, source. A file of a
# failed session counts as not written, since it may be cut short.
record_written() {
  if [ -n "$session_log" ]; then
    fail "$1" "$2" "the session failed, see $session_log"
  elif [ ! -s "$dir/$1" ]; then
    fail "$1" "$2" "the session did not write it"
  else
    record "$1" "$2" "$3"
  fi
}

# Copy a mode's constraints with the files that they source beside them: file,
# mode, and either the hash that sign-off recorded for it or the file that
# sources it. An absolute source stays where it is.
copy_sdc() {
  local file=$1 mode=$2 recorded=$3 parent=${4:-} line
  if [ ! -s "$file" ]; then
    fail "sdc/$(basename "$file")" "constraints of mode $mode" "$file is missing"
    return
  fi
  if [ -n "$parent" ]; then
    sourced_by[$file]="${sourced_by[$file]:-}${sourced_by[$file]:+, }$mode"
    [ -f "$dir/sdc/$(basename "$file")" ] || cp "$file" "$dir/sdc/"
  elif [ "$recorded" != "$(sha256sum "$file" | cut -d' ' -f1)" ]; then
    fail "sdc/$(basename "$file")" "constraints of mode $mode" "$file differs from the file that $report names"
  else
    cp "$file" "$dir/sdc/"
    record "sdc/$(basename "$file")" "constraints of mode $mode, as sign-off read them" "$file"
  fi
  while read -r line; do
    if [[ $line =~ ^source\ +\[file\ join\ \[file\ dirname\ \[info\ script\]\]\ ([^] ]+)\]$ ]]; then
      copy_sdc "$(dirname "$file")/${BASH_REMATCH[1]}" "$mode" - "$file"
    elif [[ $line =~ ^source\ +(/[^ ]+)$ ]]; then
      sourced_outside[${BASH_REMATCH[1]}]=$file
    else
      fail "sdc/$(basename "$file")" "constraints of mode $mode" "unparsed source line in $file: $line"
    fi
  done < <(grep -E '^\s*source\s' "$file" | sed -E 's/^\s+//')
}

# Record the netlists and abstract of the slow corner's session
record_session_views() {
  local view file content
  for view in $session_views; do
    case $view in
      netlist) file=$level.v; content="final netlist with scan chains, clock tree, fill, taps and decaps" ;;
      logic) file=$level.logic.v; content="final netlist without fill, taps and decaps" ;;
      lef) file=$level.lef; content="abstract of the top: outline, pins and blockages" ;;
    esac
    record_written $file "$content" "written by scripts/handoff_views.tcl from $database"
  done
}

corner_name() {
  case $1 in
    SS) echo slow ;;
    TT) echo typical ;;
    FF) echo fast ;;
    *) echo "$1" ;;
  esac
}

for level in $levels; do
  case $level in
    zfe_partition)
      build=$partition_build
      run=${HANDOFF_PARTITION_RUN:-unnamed}
      make_target=final-partition
      ;;
    zfe)
      build=$top_build
      run=${HANDOFF_TOP_RUN:-unnamed}
      make_target=final-top
      ;;
    *)
      echo "handoff: FAIL unknown level $level"
      failures+=("$level")
      continue
      ;;
  esac
  dir=$out/$level
  database=$build/final/$level.odb
  manifest=$dir/MANIFEST.tsv
  rm -rf "$dir"
  mkdir -p "$dir/sdc"
  printf 'file\tcontent\tsource\tcommit\trun\tsha256\n' > "$manifest"
  echo "handoff: $level: run $run, database $database"

  # Stop the level without its final database, which this target never builds
  if [ ! -f "$database" ]; then
    printf '%s\t%s\tmissing: %s\t%s\t%s\t-\n' "$level.odb" "final database, read by every view" "$database" "$commit" "$run" >> "$manifest"
    echo "handoff: FAIL $level: no final database $database, so no view of $level is written; make $make_target builds it"
    failures+=("$level")
    continue
  fi

  # Layout
  if [ "$level" = zfe ]; then
    copy_view "$build/final/zfe.gds" zfe.gds "layout of the top with the six partitions' layouts merged in"
  else
    copy_view "$build/final/$level.gds" $level.gds "layout of the partition; the SRAM cells are empty, as the kit has no SRAM layout"
  fi

  # Netlists
  copy_view "$build/synth/$level.synth.v" $level.synth.v "synthesized netlist, before scan insertion and the clock tree" any
  session_views="logic"
  if [ -s "$build/final/$level.v" ]; then
    copy_view "$build/final/$level.v" $level.v "final netlist with scan chains, clock tree, fill, taps and decaps"
  else
    echo "handoff: $level: no $build/final/$level.v, writing it from the database"
    session_views="netlist logic"
  fi

  # Abstract and timing views. The top's timing models are written one
  # corner a session, each with the partition's view of that corner.
  if [ "$level" = zfe ]; then
    session_views="$session_views lef"
    for corner in slow typical fast; do
      views=""
      [ $corner = slow ] && views=$session_views
      block_lib=$partition_build/abstract/zfe_partition_$corner.lib
      content="timing model at the $corner corner, with the partition's view of that corner"
      lib_inputs=1
      for input in "$block_lib" "$build/final/zfe.spef" "$build/final/zfe.sdc"; do
        if [ $lib_inputs = 1 ] && [ ! -s "$input" ]; then
          fail zfe_$corner.lib "$content" "$input is missing"
          lib_inputs=0
        fi
      done
      [ $lib_inputs = 1 ] && views="$views lib"
      [ -n "$views" ] || continue
      views_session $corner HANDOFF_CORNER=$corner HANDOFF_VIEWS="$views" HANDOFF_BLOCK_LIBS="$block_lib" \
        HANDOFF_FLOW_SDC="$build/final/zfe.sdc" HANDOFF_SPEF="$build/final/zfe.spef" \
        HANDOFF_VIEWS_SDC="$dir/sdc/zfe_views.sdc"
      [ $corner = slow ] && record_session_views
      if [ $lib_inputs = 1 ]; then
        [ $corner = slow ] && record_written sdc/zfe_views.sdc "flow constraints without driving cells, which the timing models read" \
          "written by scripts/handoff_views.tcl from $build/final/zfe.sdc"
        record_written zfe_$corner.lib "$content" "written by scripts/handoff_views.tcl from $database and $build/final/zfe.spef"
      fi
    done
  else
    views_session slow HANDOFF_CORNER=slow HANDOFF_VIEWS="$session_views" HANDOFF_BLOCK_LIBS=""
    record_session_views
    copy_view "$build/abstract/$level.lef" $level.lef "abstract of the partition: outline, pins and blockages"
    for corner in slow typical fast; do
      copy_view "$build/abstract/${level}_$corner.lib" ${level}_$corner.lib "timing model at the $corner corner"
    done
    copy_view "$build/abstract/${level}_views.sdc" sdc/${level}_views.sdc \
      "flow constraints without driving cells, which the timing models read"
  fi

  # Read from sign-off's report the hashes of the database and of the mode
  # constraints that it timed, and the modes of its configuration
  report=$signoff_dir/$level/report.json
  signoff_inputs=$(python3 - "signoff/$level.toml" "$report" <<'PYTHON'
import json, sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
try:
    with open(sys.argv[2]) as handle:
        inputs = json.load(handle)["inputs"]
except (OSError, ValueError, KeyError):
    inputs = {}
odb = config.get("files", {}).get("odb", "-")
print("database", inputs.get(odb, "-"))
for mode in config.get("mode", []):
    for sdc in mode["sdc"]:
        print("mode", mode["name"], sdc, inputs.get(sdc, "-"))
PYTHON
  )
  signed_database=$(awk '$1 == "database" {print $2}' <<< "$signoff_inputs")
  same_layout=0
  if [ "$signed_database" = "$(sha256sum "$database" | cut -d' ' -f1)" ]; then
    same_layout=1
  else
    echo "handoff: $level: sign-off in $signoff_dir/$level did not time $database"
  fi

  # Sign-off's verdict on this database, so that the views of a level that
  # is not signed off say so
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", ""))' "$report" 2>/dev/null)
  if [ -z "$verdict" ] || [ "$same_layout" -ne 1 ]; then
    fail SIGNOFF.txt "sign-off verdict of this level" "$report gives no verdict on $database"
  else
    {
      echo "SIGNOFF $verdict: $level, sign-off of $database (run $run, commit $commit)"
      if [ "$verdict" = PASS ]; then
        echo "This level is signed off."
      else
        echo "This level is not signed off: its views come from its routed database as it stands."
        echo "signoff/pending gives each open item."
      fi
    } > "$dir/SIGNOFF.txt"
    record SIGNOFF.txt "sign-off verdict of this level" "$report"
  fi

  # Parasitics of each corner that sign-off timed, taken only from a sign-off
  # of this final database
  spefs=("$signoff_dir/$level"/parasitics/*.spef)
  if [ ! -f "${spefs[0]}" ]; then
    fail "$level.spef" "parasitics" "no SPEF in $signoff_dir/$level/parasitics; signoff run signoff/$level.toml extracts them"
  else
    for spef in "${spefs[@]}"; do
      corner=$(corner_name "$(basename "$spef" .spef)")
      content="parasitics at sign-off's $(basename "$spef" .spef) corner, extracted from the final layout"
      if [ $same_layout = 1 ]; then
        cp "$spef" "$dir/${level}_$corner.spef"
        record "${level}_$corner.spef" "$content" "$spef"
      else
        fail "${level}_$corner.spef" "$content" "$report names another database than $database; run signoff run signoff/$level.toml first"
      fi
    done
  fi

  # Mode constraints as signoff/LEVEL.toml lists them
  declare -A sourced_by=() sourced_outside=()
  modes=$(awk '$1 == "mode" {print $2}' <<< "$signoff_inputs" | sort -u)
  if [ -z "$modes" ]; then
    fail sdc "mode constraints" "no [[mode]] with an sdc in signoff/$level.toml"
  fi
  while read -r key mode file recorded; do
    [ "$key" = mode ] && copy_sdc "$file" "$mode" "$recorded"
  done <<< "$signoff_inputs"
  for file in "${!sourced_by[@]}"; do
    record "sdc/$(basename "$file")" "constraints sourced by those of modes ${sourced_by[$file]}" "$file"
  done
  for target in "${!sourced_outside[@]}"; do
    printf '%s\t%s\t%s\t%s\t%s\t-\n' "$target" "procedures of the installed sign-off, not copied" \
      "sourced by ${sourced_outside[$target]}" "$commit" "$run" >> "$manifest"
    echo "handoff: $level: ${sourced_outside[$target]} sources $target from the installed sign-off, which is not copied"
  done

  # Add the constraints as sign-off's sessions wrote them back, one file a
  # mode and corner. They stand alone, with every reference pin resolved.
  # Sign-off records the hash of each listed file but not of those they
  # source.
  for mode in $modes; do
    current=1
    while read -r key name file recorded; do
      if [ "$key" = mode ] && [ "$name" = "$mode" ] && [ "$recorded" != "$(sha256sum "$file" 2>/dev/null | cut -d' ' -f1)" ]; then
        current=0
      fi
    done <<< "$signoff_inputs"
    effectives=("$signoff_dir/$level/timing/$mode"/*/effective.sdc)
    if [ ! -f "${effectives[0]}" ]; then
      fail "sdc/${level}_$mode.effective.sdc" "constraints of mode $mode as sign-off read them" \
        "no $signoff_dir/$level/timing/$mode/CORNER/effective.sdc"
      continue
    fi
    for effective in "${effectives[@]}"; do
      corner=$(corner_name "$(basename "$(dirname "$effective")")")
      file=sdc/${level}_${mode}_$corner.effective.sdc
      content="constraints of mode $mode at the $corner corner as sign-off read them, reference pins resolved"
      if [ $same_layout = 0 ]; then
        fail "$file" "$content" "$report names another database than $database"
      elif [ $current = 0 ]; then
        fail "$file" "$content" "the mode's constraints differ from those that $report names"
      else
        cp "$effective" "$dir/$file"
        record "$file" "$content" "$effective"
      fi
    done
  done

  # Chain map traced from the routed database
  copy_view "$build/final/$level.chains.tsv" $level.chains.tsv "scan chain map: ports, phase group and length of each chain"

  echo "handoff: $level: $(( $(wc -l < "$manifest") - 1 )) rows in $manifest"
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "handoff: FAIL, not written: ${failures[*]}"
  exit 1
fi
echo "handoff: every view written into $out"
