Pimento-PCE
===========

Pimento-PCE is the ingress packet classifier of one 1.6 Tb/s pipeline of a
12.8 Tb/s switch. Four lanes look up one 128-bit key each per cycle at
1.0 GHz, in a shared four-entry rule cache and in four rule banks, and return
a 48-bit result per key in key order. It is built on ASAP7 as the top level
``pimento_pce`` with four copies of the hardened partition ``pce_bank``.

.. toctree::
   :maxdepth: 2

   spec
   interface
   protocol_models
   design_review
   integration
   scan_map
   bist_map
