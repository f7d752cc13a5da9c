// Revision B's changed-voxel count registers in the hub's packer. Listed
// ahead of xreset_tb.sv, they join the four-state reset test's checks.
`define XRESET_REVISION_CHECKS \
  `KNOWN(dut.u_hub.u_packer.delta_packed) \
  `KNOWN(dut.u_hub.u_packer.moved_count[0]) \
  `KNOWN(dut.u_hub.u_packer.moved_count[1]) \
  `KNOWN(dut.u_hub.u_packer.moved_count[2]) \
  `KNOWN(dut.u_hub.u_packer.moved_count[3])
