==================================
r32 Release run and build of 1.2
==================================

1. Release run on r31's build
=============================

The release run of the fix's configuration was stopped three times in r31 by
the out-of-memory killer as its faults check began. Each of the 19 faults
builds the bench again, and sign-off's own process holds about 8 GB. The
command's ``-j`` option limits the cores it uses, so the release run was
started again on r31's build with four:

.. code-block:: text

   signoff run signoff/uci_sd_eco1.toml --release -j 4

It shared the machine with the detailed route of section 2 (27 to 28 GB)
from its gate-level simulations on, and the machine's memory in use peaked
at 47.5 GB, sampled every 30 s, while a fault's bench compiled. The run
passed in 61 min:

.. code-block:: text

   PASS  faults       19 of 19 items passed, 1061 s
           note: the project is over 3 GB, so its copies lack 44 built files of over 1 MB; a fault's needs = [paths] adds some
           note: nothing fails under the pending row uci_sd_eco1:faults in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS uci_sd_eco1: 32 passed; not applicable: antenna, levels

Its figures equal those of r31. The 'tool:' row of the faults check was
removed, and ``make eco1-release`` runs the release run with four cores.
