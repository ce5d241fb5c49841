Release 1.0
===========

Release 1.0 is commit d9cb886, with RTL 37531a0, base flow 618a83b (run r13)
and ECO 897a9ba with its held-wire mend d9cb886 (run e2). This record and the
documents that cite it were committed after it, at 7831062.

Command, from a clean clone of that commit with the build folder of runs r13
and e2 (every stage's content stamp matched, so no stage was built again; a
``make eco`` just before had streamed the ECO's GDS again, since that rule
follows file dates)::

    make signoff SIGNOFF_FLAGS=--release

It ran ``signoff run signoff/sakata_gfd.toml -j 7 --release`` and ``signoff
run signoff/sakata_gfd_eco.toml -D results=build/eco -D base=build/flow -j 7
--release`` side by side, then ``make checks`` and ``make eco-checks``. It
started at 06:06 and ended at 06:41 UTC on 2026-12-24, exit status 0.

Base, ``build/signoff/logs/sakata_gfd.log``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 213 s
    PASS  slack        39 of 39 items passed, 225 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  routing      6 of 6 items passed, 1129 s
    PASS  lvs          12 of 12 items passed, 1404 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=1.5822e+06 wire_length_um=6.4571e+06 power_mw=86.694 period_ns=7.142
      setup_slack_ns=0.034563 hold_slack_ns=0.005555 timed_endpoints=60230 ...
    SIGNOFF PASS sakata_gfd: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, ``build/signoff/logs/sakata_gfd_eco.log``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 227 s
    PASS  slack        39 of 39 items passed, 234 s
    PASS  frozen       5 of 5 items passed, 392 s
    PASS  routing      6 of 6 items passed, 717 s
    PASS  lvs          12 of 12 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=1.5854e+06 wire_length_um=6.4476e+06 power_mw=86.695 period_ns=7.142
      setup_slack_ns=0.028322 hold_slack_ns=0.011596 timed_endpoints=60230 ...
    SIGNOFF PASS sakata_gfd_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks:

::

    == checks
    checks: all 6 passed
    == eco_checks
    PASS  eco_frozen
    checks: all 6 passed
    eco-checks: all passed

From the same reports:

==========================================  ====================  ====================
figure                                      base                  ECO
==========================================  ====================  ====================
setup WNS, slow corner (ns)                 +0.035                +0.028
hold WNS, all corners (ns)                  +0.006                +0.012
hold uncertainty (ps)                       40                    60
clock-pin transition, typical (ps)          71                    73
clock skew, sign-off's report (ns)          0.505                 0.504
static IR drop, VDD                         0.34% (4.0 mV)        0.34% (4.0 mV)
power, workload, typical (mW)               86.69                 86.69
cell area (um2)                             1,582,229             1,585,437
DRC markers                                 0                     0
mutants caught (all, control logic)         27/30, 16/20          27/30, 16/20
line and branch coverage                    100%, 100%            100%, 100%
==========================================  ====================  ====================

The power is that of the testbench's workload run, three short frames back to
back with no blanking and little data activity, so it is no estimate of the
camera's average. In the base's report 93% of it is the clock network (clock
buffers and clock gates 52.24 mW, flip-flops 28.70 mW), then the SRAMs
4.83 mW and combinational cells 0.93 mW. The ECO's split differs by under
0.01 mW in each group.

The ECO's record row was written by e1's sign-off run (``--record``); e2's
figures lie within the record's 2% of it (setup +0.028322 against
+0.028162 ns).

``make views`` on the same clone, after the run: every check of both
revisions' views passed (exit status 0). The base's views were built again
(the clone's scripts are newer than r13's views); the ECO's were built in the
same clone before the run, from e2's layout. The models matched flat timing
within 5 ps at every corner, for example, base at the slow corner:
``pix_tdata[0]`` setup -1.2148 ns flat and in the model, ``desc_tdata[0]``
clock to output 3.2845 ns flat and 3.2833 ns in the model.
