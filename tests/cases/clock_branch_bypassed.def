VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 15 ;
    - clock_root1 BUFx16f_ASAP7_75t_R + PLACED ( 9018 9720 ) N ;
    - u_config.mode_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2052 2160 ) N ;
    - u_bank\[1\].bank.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5052 2160 ) N ;
    - u_branch_group\[0\].gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11052 4320 ) N ;
    - u_bank\[0\].bank.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 15052 4320 ) N ;
    - u_branch_group\[1\].gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11052 5400 ) N ;
    - u_bank\[3\].bank.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 15052 5400 ) N ;
    - u_branch_group\[2\].gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11052 6480 ) N ;
    - u_bank\[6\].bank.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 15052 6480 ) N ;
    - u_branch_group\[3\].gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11052 7560 ) N ;
    - u_bank\[9\].bank.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 15052 7560 ) N ;
    - u_branch_crossbar.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11052 8640 ) N ;
    - u_req_xbar.slot_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 15052 8640 ) N ;
    - u_branch_south.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11052 9720 ) N ;
    - u_flush.count_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 15052 9720 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( clock_root1 A ) + USE CLOCK ;
    - clock_root ( clock_root1 Y ) ( u_config.mode_reg CLK ) ( u_bank\[1\].bank.state_reg CLK ) ( u_branch_group\[0\].gate.u_icg CLK ) ( u_branch_group\[1\].gate.u_icg CLK ) ( u_branch_group\[2\].gate.u_icg CLK ) ( u_branch_group\[3\].gate.u_icg CLK ) ( u_branch_crossbar.u_icg CLK ) ( u_branch_south.u_icg CLK ) + USE CLOCK ;
    - branch_clock0 ( u_branch_group\[0\].gate.u_icg GCLK ) ( u_bank\[0\].bank.state_reg CLK ) + USE CLOCK ;
    - branch_clock1 ( u_branch_group\[1\].gate.u_icg GCLK ) ( u_bank\[3\].bank.state_reg CLK ) + USE CLOCK ;
    - branch_clock2 ( u_branch_group\[2\].gate.u_icg GCLK ) ( u_bank\[6\].bank.state_reg CLK ) + USE CLOCK ;
    - branch_clock3 ( u_branch_group\[3\].gate.u_icg GCLK ) ( u_bank\[9\].bank.state_reg CLK ) + USE CLOCK ;
    - branch_clock4 ( u_branch_crossbar.u_icg GCLK ) ( u_req_xbar.slot_reg CLK ) + USE CLOCK ;
    - branch_clock5 ( u_branch_south.u_icg GCLK ) ( u_flush.count_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
