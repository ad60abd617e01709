.. ==========================================================================
.. changes.rst
.. Change log of the frozen RTL
.. ==========================================================================

=================
RTL change log
=================

The RTL (``rtl/``, ``macros/``) is frozen at commit e030d79 (LOGICAL_RANKS
= 4, REFab closes the banks of its rank). Each later change to it is
entered here with the report, review finding or failing test that calls
for it, and the run that shows its effect.

==================== ========================== =============================
Commit               Reason                     Run
==================== ========================== =============================
(none yet)
==================== ========================== =============================
