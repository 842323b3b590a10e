===
ECO
===

Release 1.3 is a metal-only functional change on release 1.1's final database. ``DROP_COUNT`` and
``OVERRUN_COUNT`` wrap at 65,536, and ``ID`` reads version 2 (Interface, Registers). No handshake
register loads at the edge at which its port reset asserts, so ``cfg_rdata`` changes only with an
acknowledge that the processor sees, and neither ``cfg_ack``, ``dm_ready`` nor ``res_valid`` rises
there (Interface, Resets). The repository keeps release 1.1's RTL, model, testbench and cases, so
``make`` still rebuilds 1.1. This folder holds the change as patches on them:

.. list-table::
   :header-rows: 1

   * - file
     - what it changes
   * - ``rtl.patch``
     - the run engine's two counts wrap, the register bank's version is 2, and each reset
       synchronizer's middle stage holds the register port's completion and the next state of
       ``dm_ready`` and ``res_valid`` at the edge at which the port reset asserts
   * - ``model.patch``
     - the model's ``ID`` value
   * - ``bench.patch``
     - the top-level testbench copy expects the new ``ID`` and reads the copy's cases
   * - ``tests.patch``
     - the model test and the control unit test, whose saturation checks become wrap checks for
       each count, a clear against an increment where the two differ, and a clk_dsp reset in
       mid-count; the unit tests of the register port, the combiner and the result stream meet a
       port with its reset at every clock phase around a transfer

``make eco-source`` (``source.mk``) copies rtl/, tb/, tests/ and model/ to ``build/eco/src``,
applies the patches without fuzz, regenerates the cases from the patched model and checks with
``check_cases.py`` that they differ from the locked ones in the ``ID`` records alone. It also
writes the copy's design description, which ``signoff/tlde_eco.toml`` names. ``make eco-units``
and ``make eco-bench`` run the unit tests, the model tests and the top-level testbench on the copy.

The layout side is ``flow/eco.mk`` and ``flow/eco.tcl`` (Specification, Metal-only ECO). Release
1.2's ECO, without the port closing, is at commit 474f5d4. Release 1.0's kit-update ECO, its check
and its configuration stay at release 1.0's commit eba9c33.
