// Stand-ins for the partitions and the AHB port of both copies of the top

`define STUB_LANE hes_lane_reference
`define STUB_POLICY hes_policy_reference
`define STUB_AHB hes_ahb_port_reference
`define STUB_PACKAGE hes_pkg_reference
`define STUB_COPY 0
`include "top_release_stubs.svh"
`undef STUB_LANE
`undef STUB_POLICY
`undef STUB_AHB
`undef STUB_PACKAGE
`undef STUB_COPY

`define STUB_LANE hes_lane
`define STUB_POLICY hes_policy
`define STUB_AHB hes_ahb_port
`define STUB_PACKAGE hes_pkg
`define STUB_COPY 1
`include "top_release_stubs.svh"
`undef STUB_LANE
`undef STUB_POLICY
`undef STUB_AHB
`undef STUB_PACKAGE
`undef STUB_COPY
