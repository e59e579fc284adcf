`timescale 1ns / 1ps
// Types and the failure count used by both testbench modules
package rwb_tb_pkg;

  import rwb_model_pkg::*;

  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("%t: %s", $realtime, message);
  endfunction

  // A write burst as the AXI slave received it
  typedef struct {
    rwb_burst_t burst;
    int unsigned serial;
  } axi_record_t;

  // Input word queued at the pixel port
  typedef struct {
    bit [127:0] data;
    bit sof;
    bit eol;
    int frame;
    int mark;
  } source_word_t;

  // Bookkeeping of one frame: its model, and what the AXI port has shown of it so far
  class rwb_frame_record;
    rwb_frame_model model;
    int unsigned index;
    bit start_written;
    bit aborted;
    bit first_word_seen;
    longint unsigned first_word_cycle;
    longint unsigned last_word_cycle;
    longint unsigned first_index;
    longint unsigned sof_index;
    longint unsigned last_index;
    int unsigned bursts_left;
    int unsigned last_serial;
    int unsigned bytes_written;
    bit seen[bit [39:0]];
    int unsigned blocks_seen[int unsigned];
    int unsigned half_seen[int unsigned];

    function new(rwb_frame_model frame_model, int unsigned frame_index);
      model = frame_model;
      index = frame_index;
      start_written = 1'b0;
      aborted = 1'b0;
      first_word_seen = 1'b0;
      first_word_cycle = 0;
      last_word_cycle = 0;
      first_index = 0;
      sof_index = 0;
      last_index = 0;
      bursts_left = frame_model.bursts.size();
      last_serial = 0;
      bytes_written = 0;
    endfunction

    function int unsigned expected_bytes();
      return 64 * model.raw_blocks + 32 * model.delta_blocks + 4 * model.header_bursts;
    endfunction
  endclass

endpackage
