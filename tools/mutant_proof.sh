#!/bin/bash
# Proof that a mutated RTL file changes no output under a legal reset
# usage: tools/mutant_proof.sh DIR JOB GOLDEN_TOP CANDIDATE_TOP EDITED_FILE SEDS SOURCES...
# The golden is the RTL as it is; the candidate is the same sources with EDITED_FILE passed through
# each sed of the space-separated list SEDS, synthesized. Exit code is eqcheck's.
set -euo pipefail

dir=$1
job=$2
golden_top=$3
candidate_top=$4
edited=$5
seds=$6
shift 6
sources=("$@")

: "${GATESYN:=gatesyn}" "${EQCHECK:=eqcheck}" "${THREADS:=4}" "${WALL:=1800}"
: "${CELL_LIBS:?}" "${MACRO_LIBS:?}"

rm -rf "$dir"
mkdir -p "$dir/in" "$dir/mutated"

# Mutated copy, which must differ from the original
copy="$dir/mutated/$(basename "$edited")"
cp "$edited" "$copy"
for script in $seds; do
  sed -i -f "$script" "$copy"
done
if cmp -s "$edited" "$copy"; then
  echo "mutant_proof: the seds leave $edited unchanged" >&2
  exit 4
fi
diff "$edited" "$copy" > "$dir/mutation.diff" || true

candidate_sources=()
for file in "${sources[@]}"; do
  if [ "$file" = "$edited" ]; then
    candidate_sources+=("$copy")
  else
    candidate_sources+=("$file")
  fi
done

libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done

# Golden: the RTL as word-level cells; candidate: the mutated RTL synthesized
$GATESYN ref --top "$golden_top" "${libs[@]}" --findings "$dir/in/findings.txt" -o "$dir/in/golden.v" \
  "${sources[@]}" > "$dir/ref.log" 2>&1
$GATESYN --top "$candidate_top" "${libs[@]}" --threads "$THREADS" --same-polarity -o "$dir/in/candidate.v" \
  "${candidate_sources[@]}" > "$dir/synth.log" 2>&1

liberty=$(for lib in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
sed "s|@LIBERTY@|[${liberty%, }]|; s|@THREADS@|$THREADS|; s|@WALL@|$WALL|" "$job" > "$dir/job.yaml"

# The checker refuses paths through links and inputs in its working folder
cd "$(realpath "$dir")"
start=$(date +%s)
status=0
$EQCHECK --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|Found difference' eqcheck.log || tail -n 3 eqcheck.log
echo "eqcheck exit $status after $(( $(date +%s) - start )) s" | tee -a eqcheck.log
exit $status
