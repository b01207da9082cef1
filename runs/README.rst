Runs
====

One row per run that decided something. Slacks are at the slow corner with
OCV and uncertainty unless the row says otherwise; "ideal" means before the
clock tree. Each run has a record of its own beside this file.

============================= ============= ============== ======== ========= ========= ========= ========== =========================
run                           level         stage reached  WNS (ps) TNS (ns)  hold (ps) overflow  DRC count  area (um2), cells
============================= ============= ============== ======== ========= ========= ========= ========== =========================
first-synthesis               fec_tile      synthesis      n/a      n/a       n/a       n/a       n/a        5,901 cell area, 49,797
first-synthesis               pichincha_fec synthesis      n/a      n/a       n/a       n/a       n/a        52,427 (tiles excluded)
first-placement               fec_tile      global place   +10      0         -4.5      0.099     n/a        7,904 (58% of core)
top-placement-causes          pichincha_fec global place   -171     -33.1     +45.6     0.097     n/a        n/a (first top, 873e84d)
top-placement-causes          pichincha_fec global place   -14.2    -0.014    -6.0      0.098     n/a        n/a (placed tile's view)
top-placement-long-wires      pichincha_fec global place   -6.3     -0.007    +36.3     0.096     n/a        11,752 movable, 62% with SRAMs
top-placement-causes          fec_tile      global place   +47.3    0         -4.5      0.098     n/a        7,907 (58.7% of core)
tile-route                    fec_tile      GDS            +21.8    0         +10.2 FF  0         0 router   8,310 (61% of core), 58,473
tile-signoff                  fec_tile      sign-off PASS  +49.7    0         +9.4 FF   n/a       0          8,272 (61.4% of core), 58,473
top-clock-tree                pichincha_fec clock tree     -62.2    -1.71     +10.2 FF  n/a       n/a        131,852 with macros
top-clock-tree                pichincha_fec global route   -202.3   -6.32     +11.2 FF  0         n/a        131,982 with macros, 85,216
top-route                     pichincha_fec GDS            -21.9    -0.27     +11.6     0         0 router   2.16 m of wire, before the ECO stage
top-route                     pichincha_fec GDS (ECO)      +8.5     0         +11.6     0         0 router   same layout after 55 resized cells
top-signoff                   pichincha_fec sign-off FAIL  -31.0    n/a       -16.0 FF  n/a       0 (drc)    whole run, commit 74c39d9 layout
tile-signoff                  fec_tile      sign-off PASS  +41.6     0         +10.9 FF  n/a       0          pins on the east edge, --record
top-signoff                   pichincha_fec sign-off FAIL  +4.8     0         -21.4 FF  n/a       not run    commit 93ed684, all checks but drc, mutants
tile-signoff                  fec_tile      sign-off PASS  +41.6     0         +10.9 FF  n/a       0          same layout, again with --record
top-signoff                   pichincha_fec global route   -243.1   -16.28    -62.1     14,366    n/a        wide straps over the SRAMs (not kept)
top-signoff                   pichincha_fec sign-off FAIL  +61.9    0         +12.6 FF  n/a       0 (drc)    commit 16a0243, whole run: sdc (limit), mutants open
closure-signoff               pichincha_fec GDS            +49.3    0         +19.3 FF  0         0 router   final outline, 218,822 um2 die, flow view
closure-signoff               fec_tile      sign-off PASS  +53.0    0         +10.2 FF  n/a       0          whole make signoff, commit 3baaf41
closure-signoff               pichincha_fec sign-off FAIL  +57.1    0         +16.0 FF  n/a       0 (drc)    same run: ir failed (3.30% VDD), mutants open
closure-signoff               pichincha_fec IR only        n/a      n/a       n/a       n/a       n/a        commit becbb2b, new bump lattice: ir passes
closure-signoff               pichincha_fec sign-off OPEN  +57.1    0         +16.0 FF  n/a       0 (drc)    commit 2104841, whole top run: mutants open
release-1.0                   fec_tile      sign-off PASS  +53.0    0         +10.2 FF  n/a       0          whole make signoff, commit 3f33d3c
release-1.0                   pichincha_fec sign-off OPEN  +57.1    0         +16.0 FF  n/a       0 (drc)    same run: mutants open
release-1.0                   fec_tile      release PASS   +53.0    0         +10.2 FF  n/a       0          --release on the same build
release-1.0                   pichincha_fec release FAIL   +57.1    0         +16.0 FF  n/a       0 (drc)    --release on the same build: mutants fail
mutants-patience              pichincha_fec mutants only   n/a      n/a       n/a       n/a       n/a        -j 1, patience 30: 25 of 30, none decided
mutants-patience              pichincha_fec sign-off, -j 1 n/a      n/a       n/a       n/a       n/a        stopped at 2 h 44 min: 21 of 34 passed, drc 11 of 448 windows
release11-tile-eco            fec_tile 1.1  GDS (ECO)      +27.6    0         +9.65 FF  0         0 router   1,163 cells added, 0 moved, 87 swapped
release11-tile-eco            fec_tile 1.1  sign-off PASS  +39.5    0         +9.1 FF   n/a       0          commit 9049624, --record, 27 checks
release-1.1                   top 1.1       GDS (kept)     +31.4    0         +19.3 FF  0         0 router   1.0 top's layout, 1.1 tile's views
release-1.1                   top 1.1       sign-off       n/a      n/a       n/a       n/a       n/a        commit 447a0d4: ended by the kernel
release-1.1                   fec_tile 1.1  sign-off PASS  +39.5    0         +9.1 FF   n/a       0          whole make signoff, commit 2f0ac80
release-1.1                   top 1.1       sign-off OPEN  +42.0    0         +16.0 FF  n/a       0 (drc)    same run: mutants, frozen open
release-1.1                   fec_tile 1.1  release PASS   +39.5    0         +9.1 FF   n/a       0          --release, build of 447a0d4
release-1.1                   top 1.1       release FAIL   +42.0    0         +16.0 FF  n/a       0 (drc)    --release: mutants, frozen fail
release-1.2                   top 1.2       GDS            +39.2    0         +22.7 FF  0         0 router   commit 20b40b7 (router): crossings fail
release-1.2                   top 1.2       GDS            +37.6    0         +10.6 FF  0         0 router   commit 3caad6b (router): trst_n unbuffered
release-1.2                   top 1.2       GDS            +39.2    0         +22.6 FF  0         0 router   commit ce33043 (router), 53,038 cells
release-1.2                   fec_tile 1.1  sign-off PASS  +39.5    0         +9.1 FF   n/a       0          whole make signoff, commit ce33043
release-1.2                   top 1.2       sign-off       +45.4    0         +21.8 FF  n/a       running    same run, stopped: drc 274 of 448 windows
release-1.2                   fec_tile 1.1  sign-off PASS  +39.5    0         +9.1 FF   n/a       0          whole make signoff, commit 7c1642f
release-1.2                   top 1.2       sign-off FAIL  n/a      n/a       n/a       n/a       stopped    same run: clocks, slew 62.0 ps at one pin
release-1.2                   top 1.2       GDS            +28.9    0         +22.2 FF  0         0 router   commit f30bffc (router), the release's
release-1.2                   top 1.2       sign-off OPEN  +32.3    0         +21.9 FF  n/a       0          build of f30bffc, --record: mutants open
release-1.2                   fec_tile 1.1  release PASS   +39.5    0         +9.1 FF   n/a       0          --release, build of 7c1642f
release-1.2                   top 1.2       release FAIL   +32.3    0         +21.9 FF  n/a       0 (drc)    --release: mutants fails
============================= ============= ============== ======== ========= ========= ========= ========== =========================
