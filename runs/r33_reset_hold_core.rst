=================================================
r33 Bench fault of the held APB reset, planted
=================================================

1. Cause
========

The bench fault ``reset_hold_core`` makes the core reset also set the APB
reset hold in ``rtl/uci_sd.sv``. The r26 record listed it as not caught and
gave the reason that it lengthens the APB side's reset only while the APB
port is idle. Both sign-off configurations that plant bench faults at a
release (signoff/uci_sd.toml of release 1.1 and signoff/uci_sd_eco1.toml of
release 1.2) left it out on that reason.

The reason is false. With the fault, an access that meets a core reset ends
without ``apb_pslverr``, where interface reference 7.1 requires the error. Bench run
``reset_core`` reads registers during core resets and reports it (section 3).

2. Fix
======

Commit 50e52a7 adds the fault to both configurations with ``fails =
"bench:run/test=reset_core"`` and ``release = true``, and corrects the
patch header, the r26 fault table and section 6, and the README's
limitation. The configuration of release 1.3 plants it as well.

3. Run
======

``signoff run --release`` refuses ``--only``, and the layouts of releases
1.1 and 1.2 were not on this machine, so the whole release runs of those two
configurations were not run. The fault was planted by sign-off's own faults
check instead, on the sources of commit 50e52a7 in a clean clone. For each
configuration a copy outside the repository kept only this fault, without
``release = true``, and ran with ``--only lock,design,bench,faults -j 4``.
The copy of signoff/uci_sd_eco1.toml ran after ``make eco1-src`` had written
the patched sources of release 1.2.

.. code-block:: text

   signoff/uci_sd.toml (release 1.1 sources)
   PASS  bench        16 of 16 items passed, 106 s
   PASS  faults       1 of 1 items passed, 124 s
     reset_hold_core  caught by bench:run/test=reset_core: CHECK FAILED
     (reset_core): ID read with a core reset at 26.3 ns returned 00000000
     without an error

   signoff/uci_sd_eco1.toml (release 1.2 sources)
   PASS  bench        16 of 16 items passed, 129 s
   PASS  faults       1 of 1 items passed, 138 s
     reset_hold_core  caught by bench:run/test=reset_core: CHECK FAILED
     (reset_core): ID read with a core reset at 26.3 ns returned 00000000
     without an error

The lock check read "not applicable" in the clone, which has no locked
limits beside it. The release run of release 1.3, which plants the fault
with every other bench fault, is recorded in r34.

4. Not run
==========

The release runs of signoff/uci_sd.toml at commit 50e52a7 and of
signoff/uci_sd_eco1.toml were not run, because each needs its layout built
again (about 3 h 20 min for 1.1 and 5 h 50 min for 1.2 on this machine).
