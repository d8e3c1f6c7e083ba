// ============================================================================
// reg_agent.sv - register ring master of the testbench
// ============================================================================

package reg_agent;

  import tb_base::*;

  class reg_request;
    bit [7:0]  address = '0;
    bit        write = '0;
    bit [15:0] data = '0;
    bit [3:0]  core = '0;
    bit        done = '0;
    bit        lost = '0;
    bit [1:0]  status = '0;
    bit [15:0] read_data = '0;
    longint    sent_at = '0;

    function bit [15:0] header();
      return {1'b0, write, 2'b00, core, address};
    endfunction
  endclass

  class reg_agent;
    random_source rng;
    bit [3:0]     core_id = '0;

    reg_request requests[$];
    reg_request open;

    longint     forward_cycle[$];
    bit [15:0]  forward_word [$];

    bit         second_pending = '0;
    bit         second_forwarded = '0;
    bit [15:0]  second_word = '0;
    reg_request second_request;

    bit         in_response = '0;
    bit [15:0]  response_header = '0;

    bit         in_reset = '0;
    longint     taken_from = '0;
    bit         cut_pending = '0;
    bit [15:0]  cut_word = '0;
    int         noise_percent = '0;
    int         traffic_percent = '0;
    int         timeout = '0;
    int         responses = '0;
    int         forwarded = '0;

    // Words that a run places in given clk_reg cycles, ahead of all others.
    // An entry with a request sends that access as the master's own.
    longint     script_cycle  [$];
    bit [15:0]  script_word   [$];
    bit         script_forward[$];
    reg_request script_request[$];

    function new(random_source rng, bit [3:0] core_id);
      this.rng             = rng;
      this.core_id         = core_id;
      this.in_reset        = 1;
      this.taken_from      = -1;
      this.noise_percent   = 30;
      this.traffic_percent = 20;
      this.timeout         = 400;
    endfunction

    function reg_request push(bit [7:0] address, bit write, bit [15:0] data);
      reg_request request;
      request = new();
      request.address = address;
      request.write   = write;
      request.data    = data;
      request.core    = core_id;
      requests.push_back(request);
      return request;
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the register ring
    // ------------------------------------------------------------------------

    function void reset_assert();
      in_reset = 1;
      forward_cycle.delete();
      forward_word.delete();
      second_pending = 0;
      in_response    = 0;
      if (open != null) begin
        open.lost = 1;
        open.done = 1;
        open      = null;
      end
    endfunction

    // R0 is the first clk_reg edge that samples the reset pin high.
    function void reset_release(longint first_high);
      in_reset   = 0;
      taken_from = first_high + 2;
    endfunction

    // ------------------------------------------------------------------------
    // Word into reg_in for cycle 'cycle'
    // ------------------------------------------------------------------------

    function void drive(longint cycle, output bit valid, output bit [15:0] word);
      bit [15:0] header = '0;
      valid = 0;
      word  = '0;
      // A frame of another core cut by the release: its header falls in the
      // last cycle not taken, and its data word, which reads as a request
      // header to this core, comes in the first cycle taken. No word follows
      // it.
      if (cut_pending && !in_reset && cycle >= taken_from - 1 && cycle <= taken_from + 1) begin
        if (cycle == taken_from - 1) begin
          valid = 1;
          word  = {1'b0, 1'b0, 2'b00, core_id + 4'd1, 8'h20};
        end
        if (cycle == taken_from) begin
          valid = 1;
          word  = cut_word;
        end
        if (cycle == taken_from + 1)
          cut_pending = 0;
        return;
      end
      if (script_cycle.size() > 0 && script_cycle[0] <= cycle) begin
        play_script(cycle, valid, word);
        return;
      end
      // Words during the reset, and until the cycle that ends at edge R0 + 2,
      // must be neither forwarded nor taken. The slave follows the framing
      // meanwhile, so the last cycle before R0 + 2 stays empty: a header there
      // would cut the first frame taken.
      if (in_reset || cycle < taken_from) begin
        if (chance(rng, noise_percent) && (in_reset || cycle < taken_from - 1)) begin
          valid = 1;
          word  = 16'(rng.next());
        end
        return;
      end
      if (second_pending) begin
        valid          = 1;
        word           = second_word;
        second_pending = 0;
        if (second_forwarded)
          expect_forward(cycle, word);
        return;
      end
      if (open == null) begin
        if (requests.size() > 0) begin
          open           = requests.pop_front();
          open.sent_at   = cycle;
          valid          = 1;
          word           = open.header();
          second_pending = 1;
          second_word    = open.write ? open.data : 16'h0000;
          second_forwarded = 0;
          return;
        end
      end
      if (chance(rng, traffic_percent)) begin
        // a frame of another core, or a response passing by
        header = 16'(rng.next());
        if (header[15] == 0 && header[11:8] == core_id)
          header[11:8] = core_id + 4'd1;
        valid            = 1;
        word             = header;
        second_pending   = 1;
        second_word      = 16'(rng.next());
        second_forwarded = 1;
        expect_forward(cycle, word);
      end
    endfunction

    function void play_script(longint cycle, output bit valid, output bit [15:0] word);
      longint     due = '0;
      reg_request request;
      bit         forward = '0;
      valid   = 0;
      word    = '0;
      due     = script_cycle.pop_front();
      word    = script_word.pop_front();
      forward = script_forward.pop_front();
      request = script_request.pop_front();
      if (due != cycle) begin
        fail($sformatf("register ring: scripted word %04h for clk_reg cycle %0d was not sent in time",
                       word, due));
        return;
      end
      if (second_pending)
        fail($sformatf("register ring: scripted word %04h in clk_reg cycle %0d splits a frame", word, cycle));
      valid = 1;
      if (request != null) begin
        if (open != null)
          fail($sformatf("register ring: scripted access in clk_reg cycle %0d with another one open", cycle));
        open             = request;
        open.sent_at     = cycle;
        word             = open.header();
        second_pending   = 1;
        second_word      = open.write ? open.data : 16'h0000;
        second_forwarded = 0;
        return;
      end
      if (forward)
        expect_forward(cycle, word);
    endfunction

    function void script(longint cycle, bit [15:0] word, bit forward, reg_request request = null);
      script_cycle.push_back(cycle);
      script_word.push_back(word);
      script_forward.push_back(forward);
      script_request.push_back(request);
    endfunction

    function void expect_forward(longint cycle, bit [15:0] word);
      forward_cycle.push_back(cycle + 2);
      forward_word.push_back(word);
    endfunction

    // ------------------------------------------------------------------------
    // Word on reg_out in cycle 'cycle'
    // ------------------------------------------------------------------------

    function void observe(longint cycle, logic valid, logic [15:0] word);
      if (in_reset) begin
        if (valid !== 1'b0)
          fail($sformatf("register ring: reg_out_valid is %b in reset (clk_reg cycle %0d)", valid, cycle));
        return;
      end
      if ($isunknown(valid)) begin
        fail($sformatf("register ring: reg_out_valid unknown in clk_reg cycle %0d", cycle));
        return;
      end
      if (forward_cycle.size() > 0 && forward_cycle[0] == cycle) begin
        if (!valid || word !== forward_word[0])
          fail($sformatf("register ring: expected forwarded word %04h in clk_reg cycle %0d, got valid %b word %04h",
                         forward_word[0], cycle, valid, word));
        if (in_response)
          fail($sformatf("register ring: response frame split by a forwarded word in clk_reg cycle %0d", cycle));
        void'(forward_cycle.pop_front());
        void'(forward_word.pop_front());
        forwarded++;
        in_response = 0;
        return;
      end
      if (!valid) begin
        if (in_response)
          fail($sformatf("register ring: response data word missing in clk_reg cycle %0d", cycle));
        in_response = 0;
        return;
      end
      if (!in_response) begin
        if (open == null) begin
          fail($sformatf("register ring: unexpected word %04h on reg_out in clk_reg cycle %0d", word, cycle));
          return;
        end
        if (word[15] !== 1'b1 || word[14] !== open.write || word[11:0] !== {open.core, open.address} ||
            word[13:12] == 2'd3) begin
          fail($sformatf("register ring: word %04h on reg_out in clk_reg cycle %0d is not the response to %04h",
                         word, cycle, open.header()));
          return;
        end
        in_response     = 1;
        response_header = word;
        return;
      end
      in_response    = 0;
      open.status    = response_header[13:12];
      open.read_data = word;
      if (open.write && open.status == 2'd0 && word !== open.data)
        fail($sformatf("register ring: write response to %02h carries %04h, written %04h",
                       open.address, word, open.data));
      open.done = 1;
      open      = null;
      responses++;
    endfunction

    function void watchdog(longint cycle);
      if (open == null || in_reset)
        return;
      if (cycle - open.sent_at > timeout) begin
        fail($sformatf("register ring: no response to the access of register %02h sent in clk_reg cycle %0d",
                       open.address, open.sent_at));
        open.done = 1;
        open.lost = 1;
        open      = null;
      end
    endfunction
  endclass

endpackage
