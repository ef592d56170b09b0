Both resets in mid-BIST
=======================

The first full run of the testbench on the RTL (``make bench``) passed ten of
eleven runs. ``test=resets +seed=4`` failed at 256.197 us, where ``rst_n`` and
``trst_n`` are asserted together in the middle of a BIST run. Every SRAM
wrapper's port-switch assertion fired::

    macro enabled next to an A_BIST_EN change

``trst_n`` clears the ``bist_mode`` synchronizer at once. The macro enable
sequencer took ``rst_n`` whenever ``bist_mode`` was low, so it was cleared
asynchronously in the same instant, and ``A_BIST_EN`` fell one cycle after
``A_BIST_MEN`` had been high, which the macro datasheet forbids.

The sequencer's reset now acts synchronously and takes the port down in
order: both enables fall first and ``A_BIST_EN`` follows a cycle later. The
same run then passed, and so did all eleven (commit ``670c7f9``).

.. table:: Before and after
   :widths: 50 25 25

   ============================== ============ ============
   Figure                         Before       After
   ============================== ============ ============
   bench runs passing             10 of 11     11 of 11
   assertion failures             16           0
   ============================== ============ ============
