// Input pins of mimo_det as one record, shared by the power recorder and the replay
package power_inputs_pkg;

  typedef struct packed {
    logic clk;
    logic rst_n;
    logic axi_aclk;
    logic axi_aresetn;
    logic sc_valid;
    logic [47:0] sc_sample;
    logic [9:0] sc_tone;
    logic [3:0] sc_qam;
    logic [1:0] mac_slot;
    logic llr_ready;
    logic [95:0] tx_in;
    logic s_axi_awvalid;
    logic [11:0] s_axi_awaddr;
    logic s_axi_wvalid;
    logic [31:0] s_axi_wdata;
    logic [3:0] s_axi_wstrb;
    logic s_axi_bready;
    logic s_axi_arvalid;
    logic [11:0] s_axi_araddr;
    logic s_axi_rready;
    logic bist_en;
    logic [7:0] bist_addr;
    logic [63:0] bist_wdata;
    logic [63:0] bist_wmask;
    logic [5:0] bist_men;
    logic [5:0] bist_wen;
    logic [5:0] bist_ren;
    logic scan_en;
    logic scan_mode;
    logic [3:0] scan_in;
  } inputs_t;

endpackage
