DALKEY-SSR
==========

DALKEY-SSR is the stub sorter and router of the tracker back-end readout ASIC,
built in ASAP7 at 1.122 GHz as eight hardened port partitions around a central
column that holds the top level.

.. toctree::
   :maxdepth: 2

   plan
   interface
   budgets
   integration
   signoff
   design_review
