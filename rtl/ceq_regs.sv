// ============================================================================
// ceq_regs.sv : AHB-Lite registers and coefficient window
// ============================================================================

module ceq_regs #(
  parameter int LANES = 14
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        cfg_enable,
  output logic        cfg_solve_en,
  output logic        cfg_sw_own,
  output logic        cfg_sw_commit,
  input  logic        cfg_sw_commit_taken,
  output logic [17:0] cfg_scram [2],
  output logic [4:0]  cfg_wshift [2],
  output logic        win_req,
  output logic        win_write,
  output logic        win_set,
  output logic        win_carrier,
  output logic [4:0]  win_tap,
  output logic        win_ant,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic [31:0] win_rdata,
  input  logic        st_aligned,
  input  logic        st_set_valid,
  input  logic        st_active_set,
  input  logic        st_solve_busy,
  input  logic [3:0]  st_slot,
  input  logic [11:0] st_chip_slot,
  input  logic        ev_solve_late,
  input  logic        ev_realign,
  input  logic [1:0]  ev_fifo_ovf,
  input  logic        ev_solve_dropped,
  input  logic        ev_smp_drop
);
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign hrdata = '0;
  assign cfg_enable = 1'b0;
  assign cfg_solve_en = 1'b0;
  assign cfg_sw_own = 1'b0;
  assign cfg_sw_commit = 1'b0;
  assign cfg_scram[0] = '0;
  assign cfg_scram[1] = '0;
  assign cfg_wshift[0] = '0;
  assign cfg_wshift[1] = '0;
  assign win_req = 1'b0;
  assign win_write = 1'b0;
  assign win_set = 1'b0;
  assign win_carrier = 1'b0;
  assign win_tap = '0;
  assign win_ant = 1'b0;
  assign win_wdata = '0;
endmodule
