Alpamayo-TXC
============

Alpamayo-TXC is the transmit completion and buffer reclamation engine of an
800G virtualized SmartNIC. It retires descriptor issues and completions for
1,024 transmit queues and returns coalesced ring-head updates to the host. It
is built in ASAP7 at 850 MHz as one top level and eight identical hardened
slices.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   verification
   models
   release
   release_1_1
