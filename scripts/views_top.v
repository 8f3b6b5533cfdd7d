// Integration top for the serifos_saic views
module saic_top (clk_eq, rst_eq_n, smp_valid, smp_first, smp_slot, smp_i, smp_q, smp_ready,
    frame_strobe, llr_valid, llr_first, llr_slot, llr_data, clk_ring, rst_ring_n, ring_si,
    ring_shift, ring_update, ring_so, scan_en, scan_mode, scan_in, scan_out);
  input clk_eq;
  input rst_eq_n;
  input smp_valid;
  input smp_first;
  input [2:0] smp_slot;
  input [11:0] smp_i;
  input [11:0] smp_q;
  output smp_ready;
  input frame_strobe;
  output llr_valid;
  output llr_first;
  output [2:0] llr_slot;
  output [23:0] llr_data;
  input clk_ring;
  input rst_ring_n;
  input ring_si;
  input ring_shift;
  input ring_update;
  output ring_so;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  serifos_saic u_saic (
    .clk_eq(clk_eq),
    .rst_eq_n(rst_eq_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_slot(smp_slot),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_ready(smp_ready),
    .frame_strobe(frame_strobe),
    .llr_valid(llr_valid),
    .llr_first(llr_first),
    .llr_slot(llr_slot),
    .llr_data(llr_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_so(ring_so),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
