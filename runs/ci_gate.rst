.. ===========================================================================
.. ci_gate.rst : placement gate of every landing, seen to fail
.. ===========================================================================

=====================================
Placement gate on bad inputs
=====================================

The placement gate of every landing (``make ci-gate``) reads the placed
tile's DEF with the kit's slow views, reads each mode's constraints alone
and then checks placement, macros and supplies. It was run on the placed
tile of run T13 and on three bad inputs.

Its first run on the tile found the three ``scan_out`` buffers that the
scan stitch inserts with both supply pins unconnected. The stitch now
connects new cells to the supplies, and the gate passes.

Table 1 gives the runs on purpose-made inputs. The reader's warnings
reach the gate only through the logger, so the first version, which read
the timer's own report stream, passed the unknown port. The gate now
captures the logger.

==========================================  ======================================================  =======
Input                                       Gate output                                             Verdict
==========================================  ======================================================  =======
functional SDC plus a delay on a port       ``[WARNING STA-0366] port 'no_such_port' not found.``   fail
that does not exist
functional SDC without the ring clock       ``There are 460 unconstrained endpoints.``              fail
functional and shift SDC of the project     ``GATE PASS``                                           pass
==========================================  ======================================================  =======
