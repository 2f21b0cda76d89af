Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (hold also at the fast corner where given), in ns. Placed figures use
ideal clocks and placement wire estimates. Each run has a record beside this
table.

===  =======================================  =====================  ======  ======  ======================  ========  ===  =================================================================
run  what                                     stage reached          WNS     TNS     hold slow / fast        overflow  DRC  area
===  =======================================  =====================  ======  ======  ======================  ========  ===  =================================================================
r01  first synthesis of both levels, sizing   synthesis              .       .       .                       .         .    slice 1.150 mm2 (25,511 cells), top's own 0.405 mm2 (5,277 cells)
r02  dbt_slice floorplan, scan and placement  detailed place         +0.425  0       -0.564 / -0.236         .         .    core 2.603 mm2, cells 0.699 mm2, 50.3%
r03  dbt_core with four slice abstracts       detailed place         +0.121  0       -0.270 / -0.132         .         .    core 13.15 mm2, own cells 0.140 mm2
r04  function sign-off of the RTL             RTL                    .       .       .                       .         .    .
r05  dbt_core clock tree and global route     global route (failed)  -0.101  -0.451  +0.202 / +0.050         52,881    .    .
r06  whole sign-off runs, both levels         placement / tree       .       .       .                       .         .    .
r07  dbt_slice clock tree and global route    global route           +0.072  .       -0.158 (before repair)  0         .    .
r08  dbt_slice routing and ECO                GDS, routed views      -0.137  -0.391  +0.156 / +0.018         0         0    cells 0.833 mm2, utilisation 55.5% (34,078 cells)
r09  dbt_core with the SRAMs at the branches  GDS                    -0.472  -1.425  -0.095 / -0.162         0         0    top's own cells 0.177 mm2 (8,798), block 8908.8 x 1479.36 um
r10  sign-off and flat timing, routed         whole sign-off         -0.472  -1.425  +0.062 / -0.040 flat    0         0    slice DRC 0, top DRC stopped; IR top 3.02%
r11  proofs of surviving slice mutants        RTL                    .       .       .                       .         .    3 of 5 survivors proved equivalent
r12  dbt_slice from synthesis, budgets v2     GDS, routed views      +0.302  0       +0.117 / +0.030         0         0    utilisation 53.1%, tree 48,320 um2 (111,500 in r08)
r13  dbt_core with port strip and merge       GDS, sign-off          +0.093  0       +0.165 / +0.042         0         0    block 8908.8 x 1502.04 um; IR 3.02% to 0.18% on r10's layout
r14  whole sign-off of r12 and r13, flat      whole sign-off         -0.075  -0.075  +0.037 / -0.016         0         0    slice SIGNOFF PASS; top OPEN on slack; flat hold -0.230; IR top 0.176%
r15  dbt_core with the two fixes, sign-off    whole sign-off         +0.135  0       +0.031 / +0.030         0         0    both levels SIGNOFF PASS; flat hold -0.141; utilisation 53.11%
r16  clean run, shared tie cells (stopped)    slice ECO (stopped)    +0.274  0       -0.208 / -0.214         0         137  slice 52.88% routed; the ECO's 125 hold cells left 137 router violations
r17  make signoff, flat-hold fixes            whole sign-off         +0.312  0       +0.114 / +0.023 flat    0         0    both levels SIGNOFF PASS, flat timing passes; utilisation 53.11% (slice of r12)
r18  ties shared on the placed slice (trial)  clock tree             +0.063  0       +0.109 / +0.048         .         .    design area 1,360,150 um2 (r12 1,364,816), same tree as r12
r19  make signoff from an empty build         whole sign-off         +0.324  0       +0.104 / +0.027 flat    0         0    both levels SIGNOFF PASS, every own check passes; utilisation 52.94%, 185 tie cells
r20  mutant 11 proved under window_ctrl       RTL                    .       .       .                       .         .    4 of the slice's 5 survivors answered by proofs; mutant 3 left
r21  the same flow again (stopped)            slice ECO (stopped)    +0.213  0       -0.085 / -0.169         0         .    13 flops in other chain places than r19; ECO round 0 79 violations against 32
r22  make signoff, chains by name             slice ECO (running)    +0.221  0       -0.109 / -0.167         0         .    same chains as two placements of the fix (record r21); ECO round 0 83 violations
r23  make signoff on a fresh clone of main    whole sign-off         +0.251  0       +0.038 / +0.030         0         1    both levels SIGNOFF FAIL: a Metal5 short kept by the slice ECO; flat setup -0.135
r24  mutant 3: proof, then a bench case       RTL                    .       .       .                       .         .    reset zeros of rows 509 to 511 specified; slice mutants 29 of 30, top 29 of 30
r25  flow trials: chains, reset trees         slice ECO, top route   +0.240  0       +0.137 / +0.010         0         0    slice ECO round 0 6 violations (r22 83), round 1 clean; top round 0 25 (r19 75)
r26  one call at d4b8718 (lost; see r27)      top route (lost)       +0.205  0       . / +0.014              0         0    slice ECO round 0 clean; slice databases equal in a repeat; the machine was replaced mid-run
r27  one call at 0f8d3eb, repeat r27b         top ECO (failed)       +0.205  0       +0.150 / +0.014         0         0    slice databases equal in r27b and r26; top ECO round 0 35, then DPL-0033 on two buffers off the site grid
r29  release 1.1: one call at bffc7e9         release and hand-off   +0.222  0       +0.084 / +0.014 flat    0         0    both levels SIGNOFF PASS, every own check passes; slice databases equal in r29b; top ECO round 0 35; utilisation 52.58%
r30  extra DRC rules on r29 (make drc-extra)  DRC                    .       .       .                       .         0    862 rules on the top's GDS, 0 markers in 2 h 18 min on one thread; the slice's ran in its sign-off, 0
r31  release 1.2: three RTL mends, one tree   release and hand-off   +0.222  0       +0.067 / +0.014 flat    0         0    both levels SIGNOFF PASS, every own check passes; slice equal to r29's; top ECO round 0 45; top setup +0.363
r32  reset mutants of the sample path         RTL                    .       .       .                       .         .    top mutants 19 and 24 bounded like mutant 3; each changes one write per core reset
r33  extra DRC rules on r31 (make drc-extra)  DRC                    .       .       .                       .         0    862 rules on the top's GDS, 0 violations in 35 min at four jobs (one marker inside slice 1, left out as a black box)
r34  release 1.3: reads held until written    release and hand-off   +0.222  0       +0.073 / +0.014 flat    0         0    both levels SIGNOFF PASS, every own check passes; top laid out again, ECO round 0 15; top setup +0.244; top's extra DRC rules 0
r35  strict antenna deck on a rebuild of r34  GDS, antenna check     +0.222  0       +0.073 / +0.014 flat    0         0    r34's databases and GDS byte for byte; the kit's antenna deck in strict form marks 11 cells, 10 behind slice inputs, worst 1926 against 200
r36  release 1.4: antenna diodes              release and hand-off   +0.247  0       +0.124 / +0.031 flat    0         0    both levels SIGNOFF PASS, every own check passes; 1,164 diodes in the slice and 1,391 at the top; strict antenna deck no marker; utilisation 52.83%
===  =======================================  =====================  ======  ======  ======================  ========  ===  =================================================================

Overflow is that of global routing and DRC that of detailed routing; a
blank means the run did not reach that stage. r05's timing rests on
placement wire estimates after the clock tree.
