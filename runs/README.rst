Runs
====

One row per run that decided something. Slacks are at the slow corner with
OCV and uncertainty unless the row says otherwise; "ideal" means before the
clock tree. Each run has a record of its own beside this file.

============================= ============ ============== ======== ========= ========= ========= ========== =========================
run                           level        stage reached  WNS (ps) TNS (ns)  hold (ps) overflow  DRC count  area (um2), cells
============================= ============ ============== ======== ========= ========= ========= ========== =========================
first-synthesis               fec_tile     synthesis      n/a      n/a       n/a       n/a       n/a        5,901 cell area, 49,797
first-synthesis               pichincha_fec synthesis     n/a      n/a       n/a       n/a       n/a        52,427 (tiles excluded)
first-placement               fec_tile     global place   +10      0         -4.5      0.099     n/a        7,904 (58% of core)
============================= ============ ============== ======== ========= ========= ========= ========== =========================
