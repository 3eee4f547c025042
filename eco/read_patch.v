`default_nettype none

// Read side of release 1.2 as an ECO: BATCH_STALL_CYCLES at 0x0015 and ID's
// version 2, laid over the response that release 1.1's ring node registers.
// Release 1.1 answers a read of 0x0015 with REFUSED and zero data, and ID with
// version 1, so only those two requests change. Register values arrive as the
// flops' QN outputs, which hold the complement.
module rp_read_patch (
  input  wire [7:0]  hop_count_n,
  input  wire        is_response_n,
  input  wire        request_write_n,
  input  wire [15:0] request_address_n,
  input  wire        snapshot_request_n,
  input  wire        snapshot_ack_ring_n,
  input  wire        snapshot_valid_n,
  input  wire [47:0] counter_n,

  input  wire [47:0] data_d,
  input  wire [1:0]  status_d,
  output wire [47:0] data_patched,
  output wire [1:0]  status_patched
);

  wire [7:0]  hop_count       = ~hop_count_n;
  wire        is_response     = ~is_response_n;
  wire        request_write   = ~request_write_n;
  wire [15:0] request_address = ~request_address_n;
  wire        snapshot_busy   = ~snapshot_request_n | ~snapshot_ack_ring_n;
  wire        snapshot_valid  = ~snapshot_valid_n;
  wire [47:0] counter         = ~counter_n;

  // Reads answered here
  wire local_read   = ~is_response & (hop_count == 8'd0) & ~request_write;
  wire counter_read = local_read & (request_address == 16'h0015);
  wire id_read      = local_read & (request_address == 16'h0000);
  wire counter_shown = counter_read & snapshot_valid & ~snapshot_busy;

  // Data, with ID bits 9:8 going from 1 to 2
  wire [47:0] counter_data = {48{counter_shown}} & counter;

  assign data_patched[7:0]   = data_d[7:0] | counter_data[7:0];
  assign data_patched[8]     = (data_d[8] & ~id_read) | counter_data[8];
  assign data_patched[9]     = data_d[9] | id_read | counter_data[9];
  assign data_patched[47:10] = data_d[47:10] | counter_data[47:10];

  // Status: REFUSED becomes OK, or BUSY while a snapshot runs
  assign status_patched[1] = status_d[1] & ~counter_read;
  assign status_patched[0] = status_d[0] | (counter_read & snapshot_busy);

endmodule

`default_nettype wire
