..
   ===========================================================================
   r04_mutants.rst -- mutant check of the top-level testbench
   ===========================================================================

##################################
R04 Mutants of the bench, two runs
##################################

1 Runs
======

``signoff run signoff/dbf_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs every bench run on each.

2 First run
===========

The first run, on the eleven bench runs of commit 7759dec, caught 22 of 30
mutants over all modules, against a bar of 26, and passed the control draw.
The survivors that mattered fell into three groups: the BIST controller's
element decode and the top collars' select, which a BIST run on fault-free
memories cannot see; the scan clock muxes, which no run exercised; and a
reload word and the core-in-reset flag, where no run placed an access in the
window that tells them apart.

3 Fix
=====

The bench gained its own SRAM models with the kit macros' ports, whose faults
(stuck-at, coupling, slow write driver) a bench package sets for one
instance. The ``bist`` run now plants six faults and checks the failing macro
and address each time, including a coupling fault that only element 5 finds
and a slow write that only the added element 6 finds. It also checks the
weights that BIST leaves in a weight RAM through the outputs. A new ``scan``
run clocks both domains from ``scan_clk`` with ``scan_mode`` set, and
``reset_core`` places a register access at the edge of the core reset's
release.

4 Result
========

The figures of both runs are listed below.

=========  ==========  =================  ==================
run        bench runs  all modules        control logic
=========  ==========  =================  ==================
first      11          22 of 30 (fail)    passed
second     12          28 of 30 (pass)    17 of 20 (pass)
=========  ==========  =================  ==================

5 Survivors left
================

The survivors of the second run are listed below with the reason no test
of the specification reaches them.

===================================  ==========================================
mutant                               reason
===================================  ==========================================
beam sum fill request inverted       only opens an inverse engine's root gate
                                     more often; no output changes
pair 3 gate not forced open          every flop behind it also has an
in reset                             asynchronous reset, so function holds
MAC valid flop never reset           the gates run through reset, so the flop
                                     clears from its own input
input flush inverted                 needs a CTRL write in the few cycles
                                     between a pair's last sample and the
                                     start; the bench cannot place it there
BIST element 0 case match            equivalent: the operation count is 0 in
                                     element 0 and the default gives the
                                     same write
===================================  ==========================================

The input flush case is a weakness of the bench: a directed test needs the
top's phase, which the specification does not expose.
