// ============================================================================
// ring_agent.sv - snoop ring and data ring of the testbench
// ============================================================================

package ring_agent;

  import snoop_agent_model::*;
  import tb_base::*;

  // A snoop that a test asks for. Fields left at -1 are chosen by the ring.
  class snoop_request;
    bit [11:0] tag = '0;
    bit        tag_given = '0;
    bit [3:0]  kind = '0;
    bit [50:0] pa = '0;
    longint    at = '0;
    int        latency = '0;
    int        outcome = '0;
    int        supplier = '0;
    int        expect_response = '0;
    string     label;
    snoop_txn  txn;

    function new(bit [3:0] kind, bit [50:0] pa);
      this.kind            = kind;
      this.pa              = pa;
      this.at              = -1;
      this.latency         = -1;
      this.outcome         = -1;
      this.supplier        = -1;
      this.expect_response = -1;
      this.label           = "";
    endfunction
  endclass

  class cresp_item;
    bit [11:0] tag = '0;
    bit [1:0]  outcome = '0;
    bit [3:0]  supplier = '0;
    longint    release_at = '0;
    longint    deadline = '0;
    snoop_txn  txn;
  endclass

  class ring_agent;
    random_source rng;
    bit [3:0]     core_id = '0;

    snoop_request requests[$];
    cresp_item    cresps[$];
    bit           tag_busy[bit [11:0]];
    longint       credit_due[$];

    // ring behaviour
    int latency_low = '0;
    int latency_high = '0;
    int retry_percent = '0;
    int reserved_outcome_percent = '0;
    int chosen_percent = '0;
    int credit_low = '0;
    int credit_high = '0;
    bit credit_hold = '0;
    int stray_percent = '0;

    int     credits_returned = '0;
    int     beats_seen = '0;
    longint last_cresp = '0;

    function new(random_source rng, bit [3:0] core_id);
      this.rng                      = rng;
      this.core_id                  = core_id;
      this.latency_low              = 5;
      this.latency_high             = 32;
      this.retry_percent            = 8;
      this.reserved_outcome_percent = 0;
      this.chosen_percent           = 85;
      this.credit_low               = 3;
      this.credit_high              = 12;
      this.credit_hold              = 0;
      this.stray_percent            = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    function bit [3:0] other_core();
      bit [3:0] core = '0;
      core = 4'(below(rng, 15));
      if (core >= core_id)
        core++;
      return core;
    endfunction

    function bit [11:0] new_tag(bit [3:0] core);
      bit [11:0] tag = '0;
      do
        tag = {core, 8'(below(rng, 256))};
      while (tag_busy.exists(tag));
      tag_busy[tag] = 1;
      return tag;
    endfunction

    function bit tag_free(bit [11:0] tag);
      return !tag_busy.exists(tag);
    endfunction

    // ------------------------------------------------------------------------
    // Snoop port
    // ------------------------------------------------------------------------

    function void push(snoop_request request);
      requests.push_back(request);
    endfunction

    function bit idle();
      return requests.size() == 0 && cresps.size() == 0;
    endfunction

    function snoop_request next_snoop(longint cycle);
      snoop_request request;
      if (requests.size() == 0 || (requests[0].at >= 0 && requests[0].at > cycle))
        return null;
      request = requests.pop_front();
      if (request.at >= 0 && request.at < cycle)
        fail($sformatf("ring: snoop '%s' was due in cycle %0d", request.label, request.at));
      if (!request.tag_given)
        request.tag = new_tag(other_core());
      return request;
    endfunction

    // The partial response of a snoop has arrived; the ring decides the
    // combined response as the other agents would have answered.
    function void presp_seen(snoop_request request, bit [2:0] response, longint cycle);
      cresp_item item;
      item = new();
      item.tag      = request.tag;
      item.txn      = request.txn;
      item.supplier = other_core();
      if (response == R_RETRY)
        item.outcome = O_RETRY;
      else if (request.outcome >= 0) begin
        item.outcome = 2'(request.outcome);
        if (request.supplier >= 0)
          item.supplier = 4'(request.supplier);
      end
      else if (chance(rng, retry_percent))
        item.outcome = chance(rng, reserved_outcome_percent) ? 2'd3 : O_RETRY;
      else if (response >= R_CLAIM_SL && response <= R_CLAIM_M) begin
        item.outcome = O_SUPPLIED;
        if (chance(rng, chosen_percent))
          item.supplier = core_id;
      end
      else
        item.outcome = chance(rng, 50) ? O_GOOD : O_SUPPLIED;
      if (request.latency >= 0) begin
        item.release_at = request.txn.issue + request.latency;
        item.deadline   = item.release_at;
      end
      else begin
        item.release_at = request.txn.issue + between(rng, latency_low, latency_high);
        item.deadline   = request.txn.issue + 32;
      end
      if (item.release_at <= cycle)
        item.release_at = cycle + 1;
      if (trace)
        $display("TRACE %0d ring schedules tag %03h outcome %0d for %0d to %0d", cycle, item.tag,
                 item.outcome, item.release_at, item.deadline);
      cresps.push_back(item);
    endfunction

    // Earliest deadline first, one combined response a cycle
    function cresp_item cresp_now(longint cycle);
      int        pick = '0;
      cresp_item item;
      pick = -1;
      foreach (cresps[i])
        if (cresps[i].release_at <= cycle &&
            (pick < 0 || cresps[i].deadline < cresps[pick].deadline))
          pick = i;
      foreach (cresps[i])
        if (cresps[i].deadline < cycle)
          fail($sformatf("ring: combined response of tag %03h missed its deadline %0d (release %0d)",
                         cresps[i].tag, cresps[i].deadline, cresps[i].release_at));
      if (pick < 0)
        return null;
      item = cresps[pick];
      cresps.delete(pick);
      if (cycle > item.deadline)
        fail($sformatf("ring: combined response of tag %03h sent in cycle %0d after its deadline %0d",
                       item.tag, cycle, item.deadline));
      tag_busy.delete(item.tag);
      last_cresp = cycle;
      return item;
    endfunction

    // ------------------------------------------------------------------------
    // Data ring credits
    // ------------------------------------------------------------------------

    function void beat_sent(longint cycle);
      longint due = '0;
      beats_seen++;
      due = cycle + between(rng, credit_low, credit_high);
      credit_due.push_back(due);
    endfunction

    function bit credit_now(longint cycle);
      int pick = '0;
      if (credit_hold)
        return 0;
      pick = -1;
      foreach (credit_due[i])
        if (credit_due[i] <= cycle) begin
          pick = i;
          break;
        end
      if (pick < 0)
        return 0;
      credit_due.delete(pick);
      credits_returned++;
      return 1;
    endfunction

    // The ring stop resets with the nest: open transactions are abandoned and
    // the credits of beats already sent are not returned.
    function void nest_reset();
      cresps.delete();
      credit_due.delete();
      tag_busy.delete();
    endfunction
  endclass

endpackage
