# expect: FAIL  SRAM_ROW stands u_syndrome.u_buf0_q upright (R90)
export SRAM_ROW = u_syndrome.u_buf0_p:MY u_syndrome.u_buf0_q:R90 \
  u_syndrome.u_buf1_p:MY u_syndrome.u_buf1_q:R0
