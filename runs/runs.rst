.. ---------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ---------------------------------------------------------------------------

=====================
Lumpsucker-DM runs
=====================

1 Run table
===========

Each run that decided something is listed below with the stage that it
reached. Slack is at SS with the committed constraints. A dash marks a figure
that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - first_synthesis, LANES = 4
     - 1dc61ac
     - lsdm_part
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,946
     - 37,896
   * - first_synthesis, LANES = 3
     - 1dc61ac, LANES = 3
     - lsdm_part
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,320
     - 28,989
