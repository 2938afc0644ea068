(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_clock_reset.pll_a/CLKOP \$gbuf\$core_clk/CLKI (410:455:500) (410:455:500))
        (INTERCONNECT u_clock_reset.pll_a/CLKOS \$gbuf\$edge_clk/CLKI (400:445:490) (400:445:490))
        (INTERCONNECT \$gbuf\$core_clk/CLKO u_link_receivers.g_bank\[0\].restart.core_toggle_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$edge_clk/CLKO u_link_receivers.g_bank\[0\].restart.core_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$edge_clk/CLKO u_link_receivers.g_bank\[0\].restart.cable_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$edge_clk/CLKO u_link_receivers.g_bank\[0\].edge_gate/ECLKI (120:133:146) (120:133:146))
        (INTERCONNECT u_link_receivers.g_bank\[0\].edge_gate/ECLKO u_link_receivers.bank_edge_clk\[0\]\$eclk6_0\$buffer/ECLKI (60:66:72) (60:66:72))
        (INTERCONNECT u_link_receivers.bank_edge_clk\[0\]\$eclk6_0\$buffer/ECLKO u_link_receivers.g_bank\[0\].divider/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT u_link_receivers.g_bank\[0\].divider/CDIVX \$gbuf\$cable_clk/CLKI (380:420:460) (380:420:460))
        (INTERCONNECT \$gbuf\$cable_clk/CLKO u_link_receivers.g_bank\[0\].restart.cable_toggle_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_link_receivers.g_bank\[0\].restart.core_toggle_TRELLIS_FF_Q/Q u_link_receivers.g_bank\[0\].restart.core_sample_TRELLIS_FF_Q/M (700:780:860) (700:780:860))
        (INTERCONNECT u_link_receivers.g_bank\[0\].restart.cable_toggle_TRELLIS_FF_Q/Q u_link_receivers.g_bank\[0\].restart.cable_sample_TRELLIS_FF_Q/M (900:1000:1100) (900:1000:1100))
        (INTERCONNECT u_clock_reset.pll_b/CLKOS \$gbuf\$hram_clk/CLKI (420:466:512) (420:466:512))
        (INTERCONNECT u_clock_reset.pll_b/CLKOS3 u_clock_reset.clock_buffer_read/CLKI (300:333:366) (300:333:366))
        (INTERCONNECT u_clock_reset.clock_buffer_read/CLKO u_hyperram.u_phy.rise_word_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$hram_clk/CLKO u_hyperram.u_phy.early_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$hram_clk/CLKO u_hyperram.u_phy.late_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_hyperram.u_phy.rise_word_TRELLIS_FF_Q/Q u_hyperram.u_phy.early_sample_TRELLIS_FF_Q/M (1200:1330:1460) (1200:1330:1460))
        (INTERCONNECT u_hyperram.u_phy.rise_word_TRELLIS_FF_Q/Q u_hyperram.u_phy.late_sample_TRELLIS_FF_Q/M (1500:1660:1820) (1500:1660:1820))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_clock_reset.pll_a)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_clock_reset.pll_b)
    )
  (CELL
    (CELLTYPE "ECLKSYNCB")
    (INSTANCE u_link_receivers.g_bank\[0\].edge_gate)
    )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE u_link_receivers.bank_edge_clk\[0\]\$eclk6_0\$buffer)
    )
  (CELL
    (CELLTYPE "CLKDIVF")
    (INSTANCE u_link_receivers.g_bank\[0\].divider)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$core_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$edge_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$cable_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$hram_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE u_clock_reset.clock_buffer_read)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_receivers.g_bank[0].restart.core_toggle_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_receivers.g_bank[0].restart.core_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_receivers.g_bank[0].restart.cable_toggle_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link_receivers.g_bank[0].restart.cable_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_hyperram.u_phy.rise_word_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_hyperram.u_phy.early_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_hyperram.u_phy.late_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (196:213:231))
    )
    )
)
