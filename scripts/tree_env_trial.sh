#!/usr/bin/env bash
# Run the top's clock tree stage (do-4_1_cts) several times from one placed database, each started another way, with
# and without the fixed OpenROAD environment of flow/common/openroad.sh, and print the SHA-1 of each 4_1_cts.odb.
#
#   scripts/tree_env_trial.sh PLACED OUT [THREADS]
#
# PLACED is a top work folder (WORK_HOME, for example build/pecten_grc) that holds 3_place.odb and 3_place.sdc; OUT
# is an empty folder for the trials' copies and logs. Run it from a checkout whose build/grc_range/views holds the
# partition's views, since the top's settings read them there. Two trials run side by side at THREADS threads each
# (default 2; the tree stage gave the same database at 1 and at 12 threads, trials T31).
#
# Variants: plain from this shell; with one more variable of 25 or of 200 bytes; from a make nested in a make -j 2
# with RUN set on the command line, as `make signoff` starts the stages. Without the fixed environment the variants are
# expected to disagree, with it to agree. The script fails unless every variant with the fixed environment gave one
# database. TRIAL_WRAPPER names another start script in place of flow/common/openroad.sh (for a test of this check).
set -euo pipefail
placed=$(realpath "$1")
out=$(realpath -m "$2")
threads=${3:-2}
checkout=$(pwd)
[ -f "$placed/results/ihp-sg13g2/pecten_grc/base/3_place.odb" ] || { echo "tree_env_trial: no 3_place.odb under $placed"; exit 1; }
[ -d "$checkout/build/grc_range/views" ] || { echo "tree_env_trial: no build/grc_range/views in $checkout"; exit 1; }
mkdir -p "$out"
[ -z "$(ls -A "$out")" ] || { echo "tree_env_trial: $out is not empty"; exit 1; }

cat > "$out/trial.mk" <<'EOF'
# Written by scripts/tree_env_trial.sh: the top's tree stage on a copied placed database, started as the flow's
# top_backend starts it, in another work folder and, without WRAP, with OpenROAD itself in place of the start script
trial-cts:
	$(top_backend) WORK_HOME=$(W) NUM_CORES=$(THREADS) $(if $(WRAP),,OPENROAD_EXE=$$(command -v openroad)) do-4_1_cts
nested:
	$(MAKE) -k -j 2 -f Makefile -f $(lastword $(MAKEFILE_LIST)) trial-cts
EOF

pad25=$(printf 'y%.0s' $(seq 25))
pad200=$(printf 'x%.0s' $(seq 200))
# name (w: with the fixed environment, n: without; names of one length give work folders of one path length),
# fixed environment (1) or not (-), how it starts
variants=(
  "w1 1 plain" "w2 1 pad25" "w3 1 pad200" "w4 1 nested"
  "n1 - plain" "n2 - pad25" "n3 - pad200" "n4 - nested"
)

run() {
  local name=$1 wrap=$2 how=$3 work=$out/$1/pecten_grc
  [ "$wrap" = 1 ] || wrap=
  mkdir -p "$work"
  cp -a "$placed/." "$work/"
  rm -f "$work"/results/ihp-sg13g2/pecten_grc/base/4_* "$work"/logs/ihp-sg13g2/pecten_grc/base/4_*
  local make=(make -f Makefile -f "$out/trial.mk" ${TRIAL_WRAPPER:+OPENROAD_WRAPPER=$(realpath "$TRIAL_WRAPPER")})
  local start=() target=trial-cts
  case $how in
    pad25)  start=(env TRIAL_PAD="$pad25") ;;
    pad200) start=(env TRIAL_PAD="$pad200") ;;
    nested) target=nested make+=(RUN=R99) ;;
  esac
  "${start[@]}" "${make[@]}" $target W="$work" WRAP=$wrap THREADS="$threads" > "$out/$name.log" 2>&1
}

for ((i = 0; i < ${#variants[@]}; i += 2)); do
  run ${variants[i]} & first=$!
  run ${variants[i+1]} & second=$!
  wait $first || echo "tree_env_trial: ${variants[i]%% *} failed"
  wait $second || echo "tree_env_trial: ${variants[i+1]%% *} failed"
done

for v in "${variants[@]}"; do
  read -r name wrap how <<< "$v"
  odb=$out/$name/pecten_grc/results/ihp-sg13g2/pecten_grc/base/4_1_cts.odb
  if [ -f "$odb" ]; then
    printf '%-7s %-7s %s\n' "$name" "$how" "$(sha1sum < "$odb" | cut -c1-16)"
  else
    printf '%-7s %-7s %s\n' "$name" "$how" "no database"
  fi
done | tee "$out/hashes.txt"
fixed=$(grep "^w" "$out/hashes.txt" | awk '{print $3}' | sort -u | wc -l)
free=$(grep "^n" "$out/hashes.txt" | awk '{print $3}' | sort -u | wc -l)
echo "tree_env_trial: $fixed database(s) with the fixed environment, $free without"
grep -q 'no database' "$out/hashes.txt" && exit 1
[ "$fixed" = 1 ] || exit 1
