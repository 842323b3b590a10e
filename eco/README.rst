===
ECO
===

Release 1.2 is a metal-only functional change on release 1.1's final database. ``DROP_COUNT`` and
``OVERRUN_COUNT`` wrap at 65,536, and ``ID`` reads version 2 (Interface, Registers). The repository
keeps release 1.1's RTL, model, testbench and cases, so ``make`` still rebuilds 1.1. This folder
holds the change as patches on them:

.. list-table::
   :header-rows: 1

   * - file
     - what it changes
   * - ``rtl.patch``
     - the run engine's two counts wrap, and the register bank's version is 2
   * - ``model.patch``
     - the model's ``ID`` value
   * - ``bench.patch``
     - the top-level testbench copy expects the new ``ID`` and reads the copy's cases
   * - ``tests.patch``
     - the model test and the control unit test, whose saturation checks become wrap checks for
       each count, a clear against an increment where the two differ, and a clk_dsp reset in
       mid-count

``make eco-source`` (``source.mk``) copies rtl/, tb/, tests/ and model/ to ``build/eco/src``,
applies the patches without fuzz, regenerates the cases from the patched model and checks with
``check_cases.py`` that they differ from the locked ones in the ``ID`` records alone. It also
writes the copy's design description, which ``signoff/tlde_eco.toml`` names. ``make eco-units``
and ``make eco-bench`` run the unit tests, the model tests and the top-level testbench on the copy.

The layout side is ``flow/eco.mk`` and ``flow/eco.tcl`` (Specification, Metal-only ECO of release
1.2). Release 1.0's kit-update ECO, its check and its configuration stay at release 1.0's commit
eba9c33.
