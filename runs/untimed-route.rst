.. ============================================================================
.. untimed-route.rst : global route by length, cut resistance, routed trees
.. ============================================================================

=============================================
Global route by length and routed clock trees
=============================================

1 Runs
======

All runs start from the placed and clock-tree databases of run ``acs-gap``
(RTL of commit ``84565f7``), which no change here touches, and run at 8
threads unless a line says otherwise.

.. table:: Runs of this record

   ====================== ====================================================
   Run                    What was run
   ====================== ====================================================
   untimed-route-first    ``make final`` with the global route after the
                          clock tree by length alone (commit ``aa0c1db``),
                          then ``signoff run --only slack,electrical -j 4``
   untimed-route-cuts     as above, with the technology's cut resistance in
                          the flow's extraction (commit ``dc21728``)
   untimed-route-eco      the ECO stage alone from that routed database at 7
                          threads, five variants of the hook, each followed
                          by the project's clock check
   untimed-route-margin   ``make final`` with the routed trees evened out
                          without a skew bound and a setup aim of 0.03 ns,
                          then the slack check
   untimed-route          ``make final views checks`` at commit ``59779fa``,
                          the flow kept
   untimed-route-slack    ``signoff run --only slack,electrical -j 4`` on the
                          final DEF of ``untimed-route``
   antenna-strict         KLayout with the kit's antenna deck made stricter
                          (a diode counts only where it sits on the net, as
                          sign-off's notes on closing give it), on the GDS of
                          ``acs-gap`` and on that of ``untimed-route``
   ====================== ====================================================

2 Cause
=======

After the clock tree, global route left 1 gcell edge 1 track over its
adjusted capacity (run ``acs-gap``). Routing the same database without
timing (the router's routability check) ends with no overflow, so the edge
came from the nets that the timing-driven route ranks by slack.

3 Changes and what each gained
==============================

.. table:: Steps, flow timer and sign-off

   ====================== =========== ============ ============ ===========
   Run                    Overflow    Flow setup   Sign-off     Sign-off
                          after tree  / hold (ns)  setup (ns)   hold (ns)
   ====================== =========== ============ ============ ===========
   acs-gap                1, 1        +0.123 /     +0.110       +0.074
                                      +0.085
   untimed-route-first    0, 0        +0.054 /     -0.028       +0.019
                                      +0.085
   untimed-route-cuts     0, 0        -0.040 /     not run      not run
                                      +0.022
   untimed-route-margin   0, 0        +0.036 /     -0.014       +0.063
                                      +0.059
   untimed-route          0, 0        +0.106 /     +0.052       +0.063
                                      +0.052
   ====================== =========== ============ ============ ===========

- Global route after the clock tree routes by length alone. It ends with
  no overflow before and after repair on the routes; after repair the
  flow's setup read -0.498 ns (-0.379 ns routed by slack).
- The first sign-off on that layout missed setup by -0.028 ns from LLR
  bank 7's ``A_DOUT[1]`` to its read register, where the flow read
  +0.054 ns. The bank's clock arrived 0.22 ns after the register's. The
  flow's extraction counted each via of Via1 to Via4 at 2 ohm: the
  platform's wire values set the cut layers so for the estimates, and each
  stage's database keeps them. The technology gives 20 ohm. With the
  technology's values, the flow read -0.008 ns on the same path, within
  0.021 ns of sign-off. The flow now takes them for every extraction and
  for the hand-off SPEF.
- The repair rounds alone left -0.040 ns at that path. Evening out the
  routed clock trees first closed it (run ``untimed-route-eco``), but
  without a skew bound the clk_core registers that exchange data with
  clk_axi came 0.113 ns after clk_axi, over the 0.10 ns balance limit of
  the project's clock check. Held to the tree builder's skew bound of
  0.25 ns, the gap is -0.040 ns.
- The ECO stage aims setup at 0.05 ns: on the layout of
  ``untimed-route-margin`` the flow gave an ACS path 0.050 ns more slack
  than sign-off.

4 Results of untimed-route
==========================

::

   global route: overflow 0, usage 22.58%, busiest Metal3 at 27.51%
   detailed route: 107 router violations (1 Cut Short, 31 Metal Spacing,
   75 Short), 165 antenna nets
   eco: setup 0.106 ns, hold 0.052 ns, 0 slew, 0 capacitance and 0 fanout
   violations
   detailed route: 0 router violations, 0 antenna nets

``untimed-route-slack`` passes 63 of 63 slack items and 28 of 28
electrical items, with setup +0.052 ns and hold +0.063 ns. The project's
checks (``make checks``) pass 6 of 6 clock items, 5 of 5 cell items and 20
of 20 density items, and the floorplan and scan check 14 of 14.

::

   PASS insertion clk_core: 17286 sinks (46 macro pins), latest 2.315 ns,
   earliest 1.911 ns, skew 0.405 ns, limit 3.0 ns
   PASS macro clock pins: 0.111 to 0.237 ns before the mean register
   arrival of 2.147 ns (information)
   PASS clk_axi balance: clk_axi mean 2.099 ns, clk_core mean 2.139 ns at
   591 crossing registers, gap -0.040 ns, limit 0.10 ns
   PASS decap share: 31484 cells, 306810 um2 over 3395361 um2 of rows, 9.04%
   PASS spare count: 1344 spare gates and flip-flops in 96 groups, 1.19% of
   112809 logic instances, at least 1%
   PASS spare reach: worst distance from a cell to its nearest group 166.1 um

Placement is unchanged: 107,246 placed instances, placed setup -0.279 ns
in func and mbist, and no overflow at the global-route check after
placement.

5 Strict antenna deck
=====================

Sign-off's antenna check and the flow's both pass. The stricter deck
reported 0 items on the GDS of ``acs-gap`` (28 minutes on one core) and 0
on that of ``untimed-route`` (26 minutes).

6 Whole sign-off
================

Run ``signoff-fifth`` read this layout; its record is
``signoff-fifth.rst``.
