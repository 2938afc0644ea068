// Testbench probes into the design
`ifndef TB_HIER_SVH
`define TB_HIER_SVH

`define TB_CORE_CLK dut.u_trigger_path.clk
`define TB_CORE_RST dut.u_link_receivers.shared_rst
`define TB_CORE_RST_HELD dut.u_clock_reset.core_rst_async
`define TB_TAP      dut.u_trigger_path
`define TB_LINKS    dut.u_link_receivers
`define TB_DELAY_PROBE
`define TB_READOUT  dut
`define TB_HRAM_RST dut.u_clock_reset.hram_rst
`define TB_RX_RST   dut.u_eth_register_bridge.u_eth_mac.rx_rst
`define TB_RX_LOST  dut.u_eth_register_bridge.u_eth_mac.rx_clock_lost
`define TB_RX_RST_HELD dut.u_eth_register_bridge.u_eth_mac.rx_reset_sync.rst_async
`define TB_CORE_ACCESS dut.u_core_registers.access_state

`ifndef TB_SYS_CLK
`define TB_SYS_CLK  dut.u_clock_reset.sys_clk
`endif
`ifndef TB_SYS_RST
`define TB_SYS_RST  dut.u_clock_reset.sys_rst
`endif
`ifndef TB_CORE_ACK
`define TB_CORE_ACK dut.u_register_file.core_ack
`endif

`endif
