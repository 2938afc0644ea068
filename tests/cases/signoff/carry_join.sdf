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
        (INTERCONNECT u_clock_reset.pll_b/CLKOP \$gbuf\$sys_clk/CLKI (420:466:512) (420:466:512))
        (INTERCONNECT \$gbuf\$core_clk/CLKO count_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO count_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO u_core_registers.sync_req.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO u_core_registers.req_sync_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_register_file.core_req_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_1_DI_LUT4_Z/A (281:333:386) (281:333:386))
        (INTERCONNECT count_TRELLIS_FF_Q_1_DI_LUT4_Z/F count_TRELLIS_FF_Q_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_register_file.core_req_TRELLIS_FF_Q/Q u_core_registers.sync_req.stage_TRELLIS_FF_Q/M (2616:2829:3042) (2616:2829:3042))
        (INTERCONNECT u_core_registers.sync_req.stage_TRELLIS_FF_Q/Q u_core_registers.req_sync_TRELLIS_FF_Q/M (265:290:316) (265:290:316))
        (INTERCONNECT \$gbuf\$core_clk/CLKO tally_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_register_file.level_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_register_file.level_TRELLIS_FF_Q/Q spare_CCU2C_S0\$CCU2_COMB0/A (300:350:400) (300:350:400))
        (INTERCONNECT spare_CCU2C_S0\$CCU2_COMB0/FCO spare_CCU2C_S0\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT spare_CCU2C_S0\$CCU2_COMB1/FCO tally_CCU2C_S0\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_1/Q tally_CCU2C_S0\$CCU2_COMB0/A (281:333:386) (281:333:386))
        (INTERCONNECT tally_CCU2C_S0\$CCU2_COMB0/F tally_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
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
    (INSTANCE \$gbuf\$sys_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_1_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q)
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
    (INSTANCE count_TRELLIS_FF_Q_1)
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
    (INSTANCE u_register_file.core_req_TRELLIS_FF_Q)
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
    (INSTANCE u_core_registers.sync_req.stage_TRELLIS_FF_Q)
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
    (INSTANCE u_core_registers.req_sync_TRELLIS_FF_Q)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spare_CCU2C_S0\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH A FCO (200:220:240) (200:220:240))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spare_CCU2C_S0\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI F (150:170:190) (150:170:190))
        (IOPATH FCI FCO (40:45:50) (40:45:50))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE tally_CCU2C_S0\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH FCI F (150:170:190) (150:170:190))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE tally_TRELLIS_FF_Q)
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
    (INSTANCE u_register_file.level_TRELLIS_FF_Q)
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
)
