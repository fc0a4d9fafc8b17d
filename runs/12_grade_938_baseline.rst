937.5 MHz grade: baseline on the release layout
===============================================

The routed layout of release 1.0 (``8_final.odb`` of ``e3c7837``) was timed
with the constraints of the 937.5 MHz grade (``sched_clk`` at 1,066.7 ps),
on the parasitics that the release run extracted (``parasitics/SS.spef``,
``TT.spef`` and ``FF.spef`` of its sign-off output), one corner a session,
with the kit's Liberty and 5% OCV. This is the grade's first run and its
closure list::

    make LEVEL=gourami_hts_938 report-groups GROUPS_DB=build/gourami_hts/layout/8_final.odb \
        GROUPS_SPEF_DIR=build/signoff/gourami_hts/parasitics GROUPS_DIR=build/gourami_hts_938/baseline
    make report-groups GROUPS_NEAR_PS=183.3 GROUPS_DIR=build/gourami_hts/baseline_1250

The groups follow the endpoints: the hop loop runs from link bank read data
to link bank inputs, the tree walker, dispatch and decoder groups end in
``u_tree``, ``u_disp`` and ``u_cmd``, crossings are the paths between the two
clocks, and reset paths start at ``sched_rst_n`` or ``reg_rst_n``. The
script takes the kit's Liberty as it stands, while sign-off drops the
``when`` condition of the clock gates' clock arcs, so paths through gated
SRAM clocks can differ by a few ps from sign-off's. At 1,250 ps the script
gives +17.6 ps for ``reg_rst_n`` to ``pwr_wake_req`` where the release run
gave +17.4 ps, and +35.8 ps for the tree walker where it gave +39.8 ps.

Setup by group
--------------

Worst setup slack at 1,066.7 ps, func mode:

.. list-table::
   :header-rows: 1

   * - Group
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst path at SS
   * - Tree walker
     - -147.5
     - +118.3
     - +240.8
     - ``u_tree.upper_node[5]`` to ``u_tree.has_candidate[1]``
   * - Dispatch
     - -146.7
     - +169.8
     - +294.9
     - ``u_disp.element_class[12][0]`` to ``u_disp.group_key_q[1][9]``
   * - Decoder
     - -143.7
     - +117.5
     - +252.8
     - descriptor bank 1 read data to ``u_cmd.u_queue.entry[813]``
   * - Link bank inputs from the walks
     - -116.6
     - +149.3
     - +287.3
     - ``g_walk[0].u_walk.prio[4]`` to the clock gate of link bank 2
   * - Descriptor store
     - -112.5
     - +143.8
     - +263.3
     - ``u_cmd.u_queue.head_command[3]`` to the clock gate of descriptor bank 0
   * - Link cache
     - -112.4
     - +151.5
     - +288.7
     - ``g_walk[2].u_walk.state[2]`` to ``u_link_cache.start_word[10]``
   * - List walks
     - -107.5
     - +155.2
     - +289.8
     - ``u_link_cache.start_word[53]`` to ``g_walk[0].u_walk.state[2]``
   * - Hop loop
     - -74.0
     - +131.5
     - +260.6
     - link bank 0 read data to link bank 1 write data
   * - ``core_irq`` port budget
     - -74.0
     - +52.2
     - +124.4
     - ``u_disp.irq[13]`` to ``core_irq[13]``
   * - Queue table
     - -71.3
     - +165.9
     - +295.1
     - descriptor bank 1 read data to the queue table's clock gate
   * - Crossings
     - -16.5
     - +306.3
     - +488.0
     - ``u_aon/u_seq.ready`` to ``u_cmd.u_queue.head_queue[3]``
   * - Register port (``reg_clk``)
     - +237.9
     - +355.4
     - +418.3
     - ``reg_req`` to ``reg_ack``
   * - Reset paths
     - +636.9
     - +762.5
     - +833.2
     - ``sched_rst_n`` to the reset latch

``reg_rst_n`` to ``pwr_wake_req`` and ``reg_ack`` take the ``reg_clk`` bound
of 2,500 ps in this grade and have over 1,200 ps of slack. Under a
``sched_clk`` bound of 1,066.7 ps, ``reg_rst_n`` to ``pwr_wake_req`` would
fail by 166 ps.

The ``core_irq`` path at SS spends 410 ps of clock tree to the interrupt
register, 48 ps after the mean register arrival from which the port budget
counts, then 395 ps from the register through five inverters, the clamp and
the output buffer. Most of its cells are LVT.

Hold by group
-------------

Hold does not depend on the period, so these are the release's figures. The
worst at SS is the tree walker's scan path from ``u_tree.queue_slot[141][1]``
to ``u_tree.queue_parent[13][0]``, +32.8 ps, and at FF ``periph_irq[8]`` into
its synchronizer, +10.8 ps. Every group holds at least +32.8 ps at SS,
+20.2 ps at TT and +10.8 ps at FF.

The closure list
----------------

At 1,250 ps, 4,837 ``sched_clk`` endpoints have less than 183.3 ps of setup
slack and so fail at 1,066.7 ps on this layout:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
   * - Decoder (``u_cmd``)
     - 1,360
   * - Descriptor store (``u_desc``)
     - 1,290
   * - Link cache (``u_link_cache``)
     - 991
   * - Dispatch (``u_disp``)
     - 534
   * - Tree walker (``u_tree``)
     - 400
   * - List walks (``g_walk``)
     - 91
   * - Link banks (``u_link_0`` to ``u_link_3``)
     - 147
   * - Queue table (``u_qtab``)
     - 1
   * - Switched top (``ready_echo`` and synchronizers)
     - 23
   * - Total
     - 4,837

The deficits are 74 to 148 ps on every unit of the switched domain, not on a
few paths, so the grade is made by synthesis at the new period and by repair
with SLVT over the whole switched domain, with the hop loop, ``core_irq`` and
the tree walker watched in each run.
