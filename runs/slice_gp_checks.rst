Checks after global placement
=============================

``make slice-gp`` ends with ``flow/dir_slice/gp_checks.tcl``, which reads the placed database
afresh and fails the target on a constraint that names nothing, an unconstrained endpoint, an
unclocked register, an illegal or loose macro, a cell that cannot be legalized, a supply pin on
no net, or a supply net that ``check_power_grid`` finds in pieces.

First version
-------------

An earlier version, tried in a scratch folder before the slice RTL existed, read the tool's
messages through ``log_begin``, which takes only STA reports. It let through a missing port
(``[WARNING STA-0366] port 'req_valid_old' not found``) and unconstrained endpoints (``Warning:
There are 132 unconstrained endpoints.``, printed but not captured), and ``check_placement`` did
not judge macros. The messages are now read with ``utl::teeStringBegin``, and macros are checked
by their own boxes and placement status.

The same trial found a real fault: the core started at the die's south edge, so its first ground
rail lay half outside the die and no via reached it from the straps (``[WARNING PSM-0038]
Unconnected shape on net VSS at (0.000um, -0.009um) - (173.772um, 0.009um), layer: M1``). The core
now starts one row above the south edge.

Planted faults
--------------

The present version was run on copies of the real slice's global placement (``slice_gp_4``, in a
scratch folder), once clean and once with each fault planted.

============================================= ========== ============================================================
fault                                         exit       first line
============================================= ========== ============================================================
none                                          0          ``constraints, endpoints, macros and supplies passed``
``get_ports req_valid_old`` in the SDC        1          ``[WARNING STA-0366] port 'req_valid_old' not found.``
output delays removed                         1          ``check_setup: Warning: There are 176 unconstrained endpoints.``
a macro moved 5 um into its neighbour         1          ``macro g_bank[0].g_pair[0]... overlaps g_bank[0].g_pair[1]...``
VDD of one macro disconnected                 1          ``supply pin g_bank[0].g_pair[0].u_sram.u_ram/VDD is on no net``
============================================= ========== ============================================================

On the real slice the clean checks take 95 to 112 s, most of it in the trial legalization.
