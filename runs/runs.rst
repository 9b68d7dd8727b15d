.. ============================================================================
.. runs.rst : table of flow runs of the block
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, newest last. Timing is the
worst setup slack at the slow corner (1.08 V, 125 C) with the 5% derates and
260 ps uncertainty of the functional constraints. Hold is listed where the
stage repairs it. Area is standard-cell area without the macros.

=====  ========  ================  ========  ========  =========  ========  =====  ===========  ========================
Run    Commit    Stage reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)   Record
=====  ========  ================  ========  ========  =========  ========  =====  ===========  ========================
01     380bfb4   synthesis         +0.634    0         n/a        n/a       n/a    394,988      `01 First synthesis`_
02     4bc1443   detailed place    +0.905    0         not run    n/a       n/a    497,247      `02 First placement`_
=====  ========  ================  ========  ========  =========  ========  =====  ===========  ========================

.. _01 First synthesis: 01_first_synthesis.rst
.. _02 First placement: 02_first_placement.rst
