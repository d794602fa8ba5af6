module lsdm_top (fec_data, fec_valid, fec_ready, map_data, map_valid, map_ready,
    reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
    dsp_clk, reg_clk, dsp_rst_n, reg_rst_n, scan_en, scan_in, scan_out);
 input dsp_clk;
 input dsp_rst_n;
 output fec_ready;
 input fec_valid;
 input map_ready;
 output map_valid;
 output reg_ack;
 input reg_clk;
 input reg_req;
 input reg_rst_n;
 input reg_write;
 input scan_en;
 input [3:0] fec_data;
 output [3:0] map_data;
 input [1:0] reg_addr;
 output [1:0] reg_rdata;
 input [1:0] reg_wdata;
 input [1:0] scan_in;
 output [1:0] scan_out;
endmodule
