Kariba-DSTT
===========

Kariba-DSTT is the device-side TSN translator of the 5G industrial modem, six egress ports of
time-ordered Ethernet with gPTP correction, built in ASAP7 for a 1.1 GHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   design_review
   release_1.0
   release_1.1
   release_1.2
   release_1.3
