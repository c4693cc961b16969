interface cpe_ports;
  logic clk;
  logic rst_n;
  logic tck;
  logic tck_rst_n;
  logic evt_valid;
  logic evt_ready;
  logic [127:0] evt_data;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic scan_en;
  logic scan_mode;
  logic [cpe_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [cpe_pkg::SCAN_CHAINS-1:0] scan_out;
  logic bist_start;
  logic bist_done;
  logic bist_pass;
  logic [17:0] bist_fail;

  // Ports of the four slices, which tb drives from dut.u_slice0 to
  // dut.u_slice3 for the checks at the slice pins
  logic [3:0] slice_rst_n;
  logic [3:0] alloc_valid;
  logic [3:0][2:0] alloc_count;
  logic [3:0][2:0] alloc_tag;
  logic [3:0] grant_valid;
  logic [3:0][2:0] grant_tag;
  logic [3:0][1:0] grant_status;
endinterface
