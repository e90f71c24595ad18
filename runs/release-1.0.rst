release-1.0: Halmahera-DMC 1.0
==============================

Release 1.0 is the layout of run signoff-19: the current RTL, built from
synthesis with the flow of commit 7576fec (``runs/signoff-19.rst``). The
release run of sign-off, ``signoff run signoff/halmahera_dmc.toml
--release``, ran on commit 4718745, which holds the views and the figures
that signoff-19 recorded, with ``signoff/pending`` empty. It passed every
check in func, shift and capture at slow, typical and fast, and its figures
matched the record.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 739 s
   PASS  slack        63 of 63 items passed, 749 s
   PASS  lvs          11 of 11 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS halmahera_dmc: 31 passed; not applicable: frozen, levels, faults

As the configuration states, a release of over 10,000 cells runs the kit's
main DRC rules without the extra ones, and sign-off did not check density.
The SRAM macros are black boxes to DRC. Equivalence compares the netlist
with the RTL with ``scan_en`` and ``test_mode`` low, and 64 of 35,303
compare points rest on 20,000 random cycles rather than a proof. These are
the run's own notes.

Hand-off
--------

The views are described in the integration notes. The GDS, the two
netlists and the SPEF files are built by ``make finish`` and ``make views``
and are not committed. ``make release-manifest`` gave their checksums,
those of the committed views and the tool versions on commit 8928b3c, whose
flow, RTL and views equal those of 4718745:

.. code-block:: text

   # release manifest of halmahera_dmc, written by scripts/release_manifest.sh
   commit 8928b3cb9291122d848bf9faf5f7c1a410f5a782

   ## built by make finish and make views (not committed)
   2941e5f645b82bda628fe6ae8cc7535ff37687ccc729e9c6590a256d06117e5d  build/halmahera_dmc/final/final.gds
   21fad789a6df07bc8602dfb509001657b9c9cb362110aa53875cf8070b826738  build/halmahera_dmc/views/halmahera_dmc.v
   10fce5459d7f7df2ed07abc4fd60ab0a1876be68590e248038f42b456cb33566  build/halmahera_dmc/views/halmahera_dmc_pg.v
   94fee4dece7cbf2f998f47fff72d8dcef3fd14d5413fba4b03fa38796b746a80  build/halmahera_dmc/views/slow.spef
   aaf25464694afa323ab1cb950c9840c44e7c78930fd7381dd494fa026368fceb  build/halmahera_dmc/views/typical.spef
   f18847d3062846a1e253e7e156a72d49d4440f407ffbbd69d6228755794078bf  build/halmahera_dmc/views/fast.spef

   ## committed views
   26bd7f3a8d684996eafade45ccaed8fe9236660774f090c88d3fb1f643c06d72  views/halmahera_dmc.lef
   72452be0f8183634a5678419df6e945a579e7523f2d872a9b69cba2a680ba54f  views/halmahera_dmc.chains
   5b1dae2815dd4e0e4702d572e21a2f0476ec6a5f35408b460c6c6dd2b7f36e24  views/halmahera_dmc_capture_fast.lib
   5ed01b92d55e455902bd1a258c92c55215e384fd5e5d09c704d4c8c7ea42bccd  views/halmahera_dmc_capture_slow.lib
   b0fc1ab44b1e28b81d265489885d37fe1d724aa2866fea41a1adc2d56db20413  views/halmahera_dmc_fast.lib
   42c024da0692b8a364e6f61d8ee20e1851098e128b19c0aaf0e0d46e393be853  views/halmahera_dmc_shift_fast.lib
   eb0158b5db0fa7fc32e97cb6f7157c3afa06c4cba7c6f7c526a381e165b710f0  views/halmahera_dmc_shift_slow.lib
   405173e8e8999a19673384ff4b869616bfb4fb4cac7a9b5edacd6c3b9612e8c3  views/halmahera_dmc_slow.lib
   adc26d8615f54060b1fd5fa114792283a623cf3dbaa3c1864c8e3d5b36faed0e  views/halmahera_dmc_typical.lib
   7dc870d0a5159571838e3bd976e8dc808e9cbf3af302dac41875096c3ce6f280  views/halmahera_dmc_capture.sdc
   b86fb6e4d0c0762e73267077b075adbb188fceba136f5926059d366b440253de  views/halmahera_dmc_func.sdc
   157ed2e3886edd52a24bb436aeccbf67d3391385eacb9f6e370a8a81cd9ebc43  views/halmahera_dmc_shift.sdc
   9eed04cd5d50a4c9cc674b740baf368b595f58ce7338a1f9b46af2e68d1257a7  views/ir/func_VDD.csv
   e4fb0945917b741447efa7b562b4b9385a5f89dfbf8c0bdc89e9346f6c0b455f  views/ir/func_VSS.csv
   e7ea7c1096805440de743123df4937d52e0037a6e9b1f89c358d488d0c2cdf12  views/ir/shift_VDD.csv
   6666202d841edc7619f3cb59d8b5090df8a82359a106a5784db609a07dffe1c5  views/ir/shift_VSS.csv
   f3fe1c1d54b6e80686b76897ec2c1fcf8fa04ffb8171eff6631f72eb318cc33c  views/ir/func_VDD.png
   ccd1ed48ebfe76d25999ef88b5ed30397b5f4349a4e7bf572226b6f06dc54ed3  views/ir/func_VSS.png
   7eb3c45f6760599f3a0f8fc8ab7db4b9796bdd27e6a9663fedc188dc5ade16c9  views/ir/shift_VDD.png
   407260f1bb21530bddc25336c627a7026d78a16e5afcfdbed30f1adde70c0d17  views/ir/shift_VSS.png

   ## tools
   signoff: signoff 1.6d
   openroad: 26Q2 
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
   iverilog: Icarus Verilog version 13.0 (stable) (v13_0)
   klayout: KLayout 0.30.8
   magic: 8.3.629
   netgen: Netgen 1.5.321 compiled on Thu Jan  1 00:00:01 UTC 1970
   kit: ## [Unreleased] - 2024-10-14

Not in this release
-------------------

The open items are listed in the README and in the integration notes'
Known limits. None is on the pending list. The chip-level checks of the
integrator (the block's GDS within the SoC's DRC and LVS, the SoC's clock
tree against the port budgets, the SoC grid's drop to the taps) are outside
the block's sign-off.
