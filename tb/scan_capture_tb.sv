`timescale 1ns/1ps
// Scan capture of a gate netlist of guillemot_saq, pattern by pattern
module scan_capture_tb;

  // Chain lengths, pattern count, file names and the SRAM words, written by
  // the capture simulation script
  `include "capture.svh"

  localparam real TCK_PERIOD = 10.0;
  localparam int LISTED_WRONG = 8;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  logic pix_valid;
  logic pix_sof;
  logic [79:0] pix_data;
  logic rec_ready;
  logic [31:0] rt_target;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic tdi;
  logic [INPUT_WIDTH-1:0] inputs = '0;

  wire pix_ready;
  wire rec_valid;
  wire [127:0] rec_data;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire tdo;

  assign {pix_valid, pix_sof, pix_data, rec_ready, rt_target, hsel, haddr, htrans, hwrite, hsize, hwdata,
          hready, tdi} = inputs;

  // Scan mode as the tester holds it: clk_core and hclk low, resets high,
  // tms high so that the TAP stays in Test-Logic-Reset
  guillemot_saq dut (
    .clk_core(1'b0),
    .rst_n(1'b1),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rt_target(rt_target),
    .hclk(1'b0),
    .hresetn(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Patterns and expected responses
  // Bit s of a load word goes into the chain at shift s. Bit s of an expect
  // word is scan_out before shift s of the next load, and is compared where
  // the compare word has a 1.
  logic [MAX_LENGTH-1:0] load_words [(PATTERNS + 1) * CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] expect_words [PATTERNS * CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] compare_words [PATTERNS * CHAIN_COUNT];
  logic [INPUT_WIDTH-1:0] input_words [PATTERNS];

  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int all_compared = 0;
  int all_wrong = 0;

  // One shift: scan_in set and scan_out read while tck is low, then a tck pulse.
  // The response of pattern unload is checked unless unload is negative.
  task automatic shift(int load, int unload, int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      scan_in[chain] = load_words[load * CHAIN_COUNT + chain][cycle];
    #(TCK_PERIOD * 0.4);
    if (unload >= 0) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int index = unload * CHAIN_COUNT + chain;
        if (compare_words[index][cycle]) begin
          compared[chain]++;
          if (scan_out[chain] !== expect_words[index][cycle]) begin
            wrong[chain]++;
            if (wrong[chain] <= LISTED_WRONG)
              $display("CAPTURE wrong pattern %0d chain %0d shift %0d scan_out %b expected %b",
                       unload, chain, cycle, scan_out[chain], expect_words[index][cycle]);
          end
        end
      end
    end
    #(TCK_PERIOD * 0.1) tck = 1'b1;
    #(TCK_PERIOD * 0.5) tck = 1'b0;
  endtask

  initial begin
    $readmemh(LOAD_FILE, load_words);
    $readmemh(EXPECT_FILE, expect_words);
    $readmemh(COMPARE_FILE, compare_words);
    $readmemh(INPUT_FILE, input_words);
    $display("CAPTURE start %0d patterns, %0d chains, %0d shifts a load", PATTERNS, CHAIN_COUNT, MAX_LENGTH);

    // TAP reset with tck still, then the SRAM outputs that a read before
    // scan would leave
    #(TCK_PERIOD);
    trst_n = 1'b1;
    set_sram_words();
    #(TCK_PERIOD);

    for (int cycle = 0; cycle < MAX_LENGTH; cycle++)
      shift(0, -1, cycle);
    $display("CAPTURE loaded pattern 0");

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      // primary inputs, then scan_en low for the one capture pulse
      inputs = input_words[pattern];
      #(TCK_PERIOD * 0.5) scan_en = 1'b0;
      #(TCK_PERIOD * 0.5) tck = 1'b1;
      #(TCK_PERIOD * 0.5) tck = 1'b0;
      #(TCK_PERIOD * 0.5) scan_en = 1'b1;

      // unload this pattern while the next goes in
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        compared[chain] = 0;
        wrong[chain] = 0;
      end
      for (int cycle = 0; cycle < MAX_LENGTH; cycle++)
        shift(pattern + 1, pattern, cycle);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        $display("CAPTURE pattern %0d chain %0d compared %0d wrong %0d", pattern, chain, compared[chain], wrong[chain]);
        all_compared += compared[chain];
        all_wrong += wrong[chain];
      end
    end

    $display("CAPTURE done %0d patterns, %0d compared, %0d wrong", PATTERNS, all_compared, all_wrong);
    if (all_wrong != 0)
      $error("scan capture: %0d captured bits differ from the reference", all_wrong);
    $finish;
  end

endmodule
