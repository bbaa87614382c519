Mersin-WCE documents
====================

Mersin-WCE is the Winograd convolution engine of a mobile camera NPU, built in
ASAP7 as sixteen hardened tiles under one top level. These pages specify the
design, its interface and its hand-off.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
