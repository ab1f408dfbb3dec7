#!/usr/bin/env bash
# Start OpenROAD with an environment that holds only the flow's own settings, sorted by name.
#
# The top's clock tree step orders its work by memory addresses, and the environment that a process starts with moves
# them even with address randomization off: one more variable of 25 bytes built another tree (trial T32), and
# `make signoff` and `make pecten_grc-views` built different tops from the same placed database (runs R26 and R26b,
# R29 and R29b). This script leaves out
#   - make's own variables (MAKEFLAGS with its job server, MAKELEVEL and the like), which differ with the make that
#     started the step,
#   - the shell's session variables (PWD, OLDPWD, SHLVL, _),
#   - every variable named in FIXED_ENV_DROP: the Makefile lists there what the outermost make took from its caller's
#     environment and command line (RUN, terminal and session settings), except what the flow reads (PATH, PDK_ROOT,
#     FLOW_HOME, NUM_CORES),
# and passes the rest in one order. Settings that the Makefile and the flow's makefiles export stay.
#
# OPENROAD_BIN names the program to start (default: openroad on PATH).
set -eu
declare -A drop=()
for name in MAKEFLAGS MFLAGS GNUMAKEFLAGS MAKELEVEL MAKEOVERRIDES MAKE_TERMOUT MAKE_TERMERR MAKE_RESTARTS \
            PWD OLDPWD SHLVL _ OPENROAD_BIN FIXED_ENV_DROP ${FIXED_ENV_DROP-}; do
  drop[$name]=1
done
program=${OPENROAD_BIN:-$(command -v openroad)}
kept=()
while IFS= read -r -d '' pair; do
  name=${pair%%=*}
  [[ -n ${drop[$name]+set} ]] || kept+=("$pair")
done < <(env -0 | LC_ALL=C sort -z)
exec env -i "${kept[@]}" "$program" "$@"
