R31 to R33: a fixed environment for OpenROAD, and release 2.0 from an empty folder
===================================================================================

R31 is ``make signoff RUN=R31`` from a clean clone of commit 0eefba6 and an empty build folder (``/var/cache/pecten-grc/r31``), started at 12:21:10 UTC. It was stopped at 12:33, in the partition's detailed route, by ending its process group, so that the release run could start each OpenROAD step with a fixed environment (trials T33, below). Nothing of R31 was kept.

A fixed environment for every OpenROAD step (trials T33)
--------------------------------------------------------

Runs R29 and R29b, and trials T30 to T32, had shown that the top's tree stage follows memory addresses that the process environment moves (``runs/r29_release_build.rst``, Repeat of the tree stage). Commit d9f8eb0 starts every OpenROAD step through ``flow/common/openroad.sh``, the steps that the flow's makefiles start too (``OPENROAD_EXE``): it leaves out make's own variables (``MAKEFLAGS`` with its job server, ``MAKELEVEL``), the shell's session variables and everything that the outermost make took from its caller's environment and command line (``FIXED_ENV_DROP``), except ``PATH``, ``HOME``, ``LANG``, ``PDK_ROOT``, ``FLOW_HOME``, ``NUM_CORES`` and ``PYTHON_EXE``, and passes the rest sorted by name.

The tree stage alone (``do-4_1_cts``) was run on copies of R29's placed database (``3_place.odb`` 6a92ab40bf54ebcc..., which R32 built again byte for byte), started four ways, each with and without the script, two trials side by side at 2 threads each and nice 19:

==========================================  ==================  ==================  ==================  ==================
start                                       T33, with           T33, without        T33 script, with    T33 script,
                                                                                                        without
==========================================  ==================  ==================  ==================  ==================
from a shell                                234abb772e234d86    3e24078e8fb12e96    234abb772e234d86    625a4f74dddd9f94
one more variable of 25 bytes               234abb772e234d86    76d2ca5c4f27cc20    234abb772e234d86    d3d3872049a2d933
one more variable of 200 bytes              234abb772e234d86    3e24078e8fb12e96    234abb772e234d86    03fba7ed4d957baf
a make nested in a ``make -j 2``, ``RUN``   234abb772e234d86    76d2ca5c4f27cc20    234abb772e234d86    d3d3872049a2d933
set on the command line
==========================================  ==================  ==================  ==================  ==================

The first two columns came from a harness in the trial folder, the last two from ``scripts/tree_env_trial.sh``, which repeats it from the checkout and fails unless every start with the script gave one database. Each column's trials have work folders of one path length; the two harnesses' folders differ in path, so the databases without the script differ between them too. ``234abb772e234d86`` is the tree that R29 built under ``make signoff``. To see the check fail, ``scripts/tree_env_trial.sh`` ran once more with ``TRIAL_WRAPPER`` naming a script that starts OpenROAD unchanged: the four starts then gave three databases (d3d38720..., 03fba7ed..., 27c8500b... twice) and the script exited 1.

What the script does not fix: the environment that it keeps still holds the work folder's paths and the thread count. The tree stage with the script at 12 threads in the trial folder gave ``106319b16f92bc09`` (T33j), while R32 and R33 (below), at 12 threads in checkouts of one path length, gave ``19016e11b407c51d``. Builds repeat where they run at the pinned thread count from checkouts whose paths have one length.

R32 and R33: the top's tree from two starts
-------------------------------------------

R32 is ``make signoff RUN=R32`` from a clean clone of commit d9f8eb0 (``/work/r32``) and an empty build folder (``/var/cache/pecten-grc/r32``), 12 threads, one command, started at 12:33:24 UTC. R33 is a second clean clone of d9f8eb0 (``/work/r33``) whose build folder holds copies of R32's partition views and final partition results and of R32's top folder up to scan insertion; in it ``make pecten_grc-cts`` was started from a shell (no ``RUN``, make level 0) at 13:02 and then ``make pecten_grc-eco4`` at nice 19 beside R32.

The partition of R32 equals R29's (``1_2_yosys.v`` and ``6_final.odb`` byte for byte), as it did without the script. The top's placed database equals R29's. Its tree differs from R29's, since the environment is another one, and R33's tree equals R32's byte for byte (``4_1_cts.odb`` and ``4_cts.odb``, 19016e11b407c51d...). Without the script, ``make signoff`` and a make of one stage had built different trees from one placed database (R29 and R29b).

R33 then ran the top's stages from the tree to the final round (``make pecten_grc-eco4``, 13:04 to 14:12 UTC at nice 19, 12 threads) beside R32. ``scripts/compare_builds.py --level pecten_grc`` on the two folders:

=========  ===================================  ======================================================
stage      file                                 R32 against R33
=========  ===================================  ======================================================
cts        ``base/4_1_cts.odb``                 equal
grt        ``base/5_1_grt.odb``                 equal
route      ``base/5_route.odb``                 equal
finish     ``base/6_final.v``, slow SPEF        equal
eco        ``eco/6_final.v``, slow SPEF         equal
eco2       ``eco2/6_final.v``, slow SPEF        equal
eco3       ``eco3/6_final.v``, slow SPEF        equal
eco4       ``eco4/6_final.v``, slow, fast SPEF  equal
=========  ===================================  ======================================================

The script compares SPEF files without their date line. The stages up to scan insertion are equal too, but R33's are copies of R32's and prove nothing. Beyond the script: ``6_final.odb`` of every round is equal byte for byte, and so are both corners' SPEF files of every round apart from the date line. The GDS files of the rounds have one size and differ in 968 bytes of ``eco4/6_final.gds``, all in its one ``BGNLIB`` record and 241 ``BGNSTR`` records, which hold the time of writing.

The partition of R32 against R29's (``--level grc_range``): every stage equal but the bytes of ``5_1_grt.odb``, as in every earlier pair. Its detailed route, final netlist and both corners' parasitics are equal.

With the fixed environment, then, the top repeated from its tree stage to its final round between ``make signoff`` and a make of one stage, in two checkouts whose paths have one length, at 12 threads. Two full builds from empty folders were not both run: R33 started from R32's placed top, which R32 had built equal to R29's and R29b's.
