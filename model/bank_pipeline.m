-- ---------------------------------------------------------------------
-- bank_pipeline.m
-- Admission and delivery pipelines, cycle by cycle
-- ---------------------------------------------------------------------

const
  -- Planted fault: 0 none
  --   1 an append to an empty queue writes the head into the dequeue word
  --   2 delivered totals copied into the enqueue word when its port is free
  --   3 bypass from the write-back register only
  --   4 a queue with a pick in flight is picked again without the wait check
  FAULT          : 0;

  -- sizes
  FUNCTIONS      : 2;
  ENTRIES        : 3;
  COUNT_MODULUS  : 4;

  -- 1 lets header-only TLPs be dropped at admission (run time 2.7 times)
  DROPS          : 0;

  -- limits, the same for both classes
  MINIMUM        : 1;
  POOL           : 1;
  CEILING        : 2;

type
  function_t     : 0 .. FUNCTIONS - 1;
  class_t        : enum { POSTED, NONPOSTED };
  entry_t        : scalarset(ENTRIES);
  count_t        : 0 .. COUNT_MODULUS - 1;
  depth_t        : 0 .. ENTRIES;
  charge_t       : enum { MIN_CHARGE, POOL_CHARGE, WINDOW_CHARGE };
  entry_state_t  : enum { FREE, ADMITTING, QUEUED };

  -- per-entry flops
  entry_r : record
    state        : entry_state_t;
    func         : function_t;
    class        : class_t;
    link         : entry_t;
    first        : boolean;
    wait         : boolean;
    barrier      : entry_t;
    charge       : charge_t;
    ahead        : depth_t;
  end;

  -- memory words of one function
  enqueue_word_r : record
    tail         : array [class_t] of entry_t;
    total        : array [class_t] of count_t;
    delivered    : array [class_t] of count_t;
    stale        : boolean;
  end;

  dequeue_word_r : record
    head         : array [class_t] of entry_t;
    total        : array [class_t] of count_t;
  end;

  totals_r : array [class_t] of count_t;

  -- pipeline registers
  admit_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    entry        : entry_t;
    drop         : boolean;
    word         : enqueue_word_r;
    delivered    : totals_r;
  end;

  admit_write_r : record
    valid        : boolean;
    func         : function_t;
    word         : enqueue_word_r;
  end;

  deliver_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    word         : dequeue_word_r;
  end;

  deliver_write_r : record
    valid        : boolean;
    func         : function_t;
    word         : dequeue_word_r;
  end;

  head_write_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    entry        : entry_t;
  end;

  ghost_queue_r : record
    count        : depth_t;
    slot         : array [0 .. ENTRIES - 1] of entry_t;
  end;

var
  -- memories
  enqueue_memory   : array [function_t] of enqueue_word_r;
  delivered_memory : array [function_t] of totals_r;
  dequeue_memory   : array [function_t] of dequeue_word_r;

  -- flops
  entry            : array [entry_t] of entry_r;
  nonempty         : array [function_t] of array [class_t] of boolean;
  blocked          : array [function_t] of array [class_t] of boolean;
  pool_use         : array [class_t] of 0 .. POOL;

  -- bank_admit stages
  admit            : admit_r;
  admit_write      : admit_write_r;
  admit_written    : admit_write_r;
  head_write       : head_write_r;

  -- bank_deliver stages
  deliver          : deliver_r;
  deliver_write    : deliver_write_r;
  deliver_written  : deliver_write_r;

  -- reference queues
  ghost            : array [function_t] of array [class_t] of ghost_queue_r;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function increment(x : count_t) : count_t;
begin
  return (x + 1) % COUNT_MODULUS;
end;

function difference(a : count_t; b : count_t) : count_t;
begin
  return (a + COUNT_MODULUS - b) % COUNT_MODULUS;
end;

-- Counters are kept relative to the true enqueued total of their queue.
-- The bank uses only their differences, so this loses no behaviour.
procedure rebase(var x : count_t);
begin
  if !isundefined(x) then
    x := (x + COUNT_MODULUS - 1) % COUNT_MODULUS;
  end;
end;

procedure rebase_queue(f : function_t; c : class_t);
begin
  rebase(enqueue_memory[f].total[c]);
  rebase(enqueue_memory[f].delivered[c]);
  rebase(delivered_memory[f][c]);
  rebase(dequeue_memory[f].total[c]);
  if admit.valid & admit.func = f then
    rebase(admit.word.total[c]);
    rebase(admit.word.delivered[c]);
    rebase(admit.delivered[c]);
  end;
  if admit_write.valid & admit_write.func = f then
    rebase(admit_write.word.total[c]);
    rebase(admit_write.word.delivered[c]);
  end;
  if admit_written.valid & admit_written.func = f then
    rebase(admit_written.word.total[c]);
    rebase(admit_written.word.delivered[c]);
  end;
  if deliver.valid & deliver.func = f then
    rebase(deliver.word.total[c]);
  end;
  if deliver_write.valid & deliver_write.func = f then
    rebase(deliver_write.word.total[c]);
  end;
  if deliver_written.valid & deliver_written.func = f then
    rebase(deliver_written.word.total[c]);
  end;
end;

function queued(f : function_t; c : class_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = QUEUED & entry[e].func = f & entry[e].class = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting(f : function_t; c : class_t) : boolean;
begin
  for e : entry_t do
    if entry[e].state = QUEUED & entry[e].func = f & entry[e].class = c & entry[e].wait then
      return true;
    end;
  end;
  return false;
end;

-- A pick of a queue that already has a pick in flight needs a second
-- entry behind it, and none of the queue's entries may wait.
function eligible(f : function_t; c : class_t) : boolean;
begin
  if !nonempty[f][c] | blocked[f][c] then
    return false;
  end;
  if deliver.valid & deliver.func = f & deliver.class = c then
    if queued(f, c) < 2 then
      return false;
    end;
    if FAULT != 4 & waiting(f, c) then
      return false;
    end;
  end;
  return true;
end;

function free_entries() : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ghost_push(f : function_t; c : class_t; e : entry_t);
begin
  ghost[f][c].slot[ghost[f][c].count] := e;
  ghost[f][c].count := ghost[f][c].count + 1;
end;

procedure ghost_pop(f : function_t; c : class_t);
begin
  for s : 0 .. ENTRIES - 1 do
    if s + 1 < ghost[f][c].count then
      ghost[f][c].slot[s] := ghost[f][c].slot[s + 1];
    else
      undefine ghost[f][c].slot[s];
    end;
  end;
  ghost[f][c].count := ghost[f][c].count - 1;
end;

-- ---------------------------------------------------------------------
-- Bypass
-- ---------------------------------------------------------------------

-- The memory returns the old word when it is read in the cycle of a write
-- to the same row, so the word written in the read's cycle is forwarded
-- as well as the one being written now.
function admit_bypass(f : function_t; read : enqueue_word_r) : enqueue_word_r;
begin
  if admit_write.valid & admit_write.func = f then
    return admit_write.word;
  end;
  if FAULT != 3 & admit_written.valid & admit_written.func = f then
    return admit_written.word;
  end;
  return read;
end;

function deliver_bypass(f : function_t; read : dequeue_word_r) : dequeue_word_r;
begin
  if deliver_write.valid & deliver_write.func = f then
    return deliver_write.word;
  end;
  if FAULT != 3 & deliver_written.valid & deliver_written.func = f then
    return deliver_written.word;
  end;
  return read;
end;

function delivered_forward(f : function_t; read : totals_r) : totals_r;
begin
  if deliver_write.valid & deliver_write.func = f then
    return deliver_write.word.total;
  end;
  if FAULT != 3 & deliver_written.valid & deliver_written.func = f then
    return deliver_written.word.total;
  end;
  return read;
end;

-- ---------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------

ruleset in_valid : boolean; in_func : function_t; in_class : class_t; in_drop : boolean;
        pick_valid : boolean; pick_func : function_t; pick_class : class_t do
  rule "cycle"
    (in_valid | (in_func = 0 & in_class = POSTED & !in_drop)) &
    (DROPS = 1 | !in_drop) &
    (!in_valid | free_entries() > 0) &
    (pick_valid | (pick_func = 0 & pick_class = POSTED)) &
    (!pick_valid | eligible(pick_func, pick_class))
  ==>
  var
    -- delivery stage
    d_valid      : boolean;
    d_func       : function_t;
    d_class      : class_t;
    d_word       : dequeue_word_r;
    d_head       : entry_t;
    d_next       : entry_t;
    d_searched   : boolean;
    d_last       : boolean;

    -- admission stage
    a_valid      : boolean;
    a_func       : function_t;
    a_class      : class_t;
    a_entry      : entry_t;
    a_word       : enqueue_word_r;
    a_delivered  : totals_r;
    a_held       : count_t;
    a_charge     : charge_t;
    a_empty      : boolean;
    a_tail       : entry_t;
    a_wait       : boolean;
    a_barrier    : entry_t;
    a_posted     : depth_t;

    -- new stage registers
    next_admit   : admit_r;
    next_deliver : deliver_r;
    new_entry    : entry_t;
    found        : depth_t;
    admit_port   : boolean;
  begin
    -- -----------------------------------------------------------------
    -- bank_deliver: head, removal, new dequeue word
    -- -----------------------------------------------------------------

    d_valid := deliver.valid;
    if d_valid then
      d_func := deliver.func;
      d_class := deliver.class;
      d_word := deliver_bypass(d_func, deliver.word);

      if isundefined(d_word.head[d_class]) then
        d_searched := true;
        found := 0;
        for e : entry_t do
          if entry[e].state = QUEUED & entry[e].first &
             entry[e].func = d_func & entry[e].class = d_class then
            d_head := e;
            found := found + 1;
          end;
        end;
        if found = 0 then
          error "picked queue has no head in its dequeue word and no first entry";
        end;
        if found > 1 then
          error "two first entries in one queue";
        end;
      else
        d_searched := false;
        d_head := d_word.head[d_class];
      end;

      if entry[d_head].state != QUEUED | entry[d_head].func != d_func |
         entry[d_head].class != d_class then
        error "head pointer names an entry outside its queue";
      end;
      if ghost[d_func][d_class].slot[0] != d_head then
        error "delivered TLP is not the oldest of its queue";
      end;
      if entry[d_head].ahead > 0 then
        error "non-posted TLP delivered ahead of an earlier posted TLP";
      end;

      if isundefined(entry[d_head].link) then
        d_last := true;
        undefine d_word.head[d_class];
      else
        d_last := false;
        d_next := entry[d_head].link;
        d_word.head[d_class] := d_next;
      end;
      d_word.total[d_class] := increment(d_word.total[d_class]);
    end;

    -- -----------------------------------------------------------------
    -- bank_admit: held count, charge, append decision
    -- -----------------------------------------------------------------

    a_valid := admit.valid & !admit.drop;
    if a_valid then
      a_func := admit.func;
      a_class := admit.class;
      a_entry := admit.entry;
      a_word := admit_bypass(a_func, admit.word);
      if FAULT = 2 then
        a_delivered := a_word.delivered;
      else
        a_delivered := delivered_forward(a_func, admit.delivered);
      end;

      -- charge
      a_held := difference(a_word.total[a_class], a_delivered[a_class]);
      if a_held != ghost[a_func][a_class].count then
        error "held count used for the charge differs from the TLPs held";
      end;
      if a_held < MINIMUM then
        a_charge := MIN_CHARGE;
      elsif a_held < CEILING & pool_use[a_class] < POOL then
        a_charge := POOL_CHARGE;
      else
        a_charge := WINDOW_CHARGE;
      end;

      -- removals apply first
      a_empty := !nonempty[a_func][a_class] |
                 (d_valid & d_func = a_func & d_class = a_class & d_last);
      if !a_empty then
        a_tail := a_word.tail[a_class];
        if isundefined(a_tail) then
          error "append to a non-empty queue without a tail";
        end;
        if ghost[a_func][a_class].slot[ghost[a_func][a_class].count - 1] != a_tail then
          error "append links behind an entry that is not the tail";
        end;
      end;

      -- posted barrier
      a_wait := false;
      if a_class = NONPOSTED &
         nonempty[a_func][POSTED] &
         !(d_valid & d_func = a_func & d_class = POSTED & d_last) then
        a_wait := true;
        a_barrier := a_word.tail[POSTED];
      end;
      a_posted := ghost[a_func][POSTED].count;
      if d_valid & d_func = a_func & d_class = POSTED then
        a_posted := a_posted - 1;
      end;

      a_word.tail[a_class] := a_entry;
      a_word.total[a_class] := increment(a_word.total[a_class]);
      if FAULT = 2 then
        a_word.delivered := a_delivered;
      end;
    end;

    -- -----------------------------------------------------------------
    -- Memory reads for the new stages (old contents)
    -- -----------------------------------------------------------------

    undefine next_admit;
    next_admit.valid := in_valid;
    if in_valid then
      for e : entry_t do
        if entry[e].state = FREE then
          new_entry := e;
        end;
      end;
      next_admit.func := in_func;
      next_admit.class := in_class;
      next_admit.entry := new_entry;
      next_admit.drop := in_drop;
      next_admit.word := enqueue_memory[in_func];
      next_admit.delivered := delivered_memory[in_func];
    end;

    undefine next_deliver;
    next_deliver.valid := pick_valid;
    if pick_valid then
      next_deliver.func := pick_func;
      next_deliver.class := pick_class;
      next_deliver.word := dequeue_memory[pick_func];
    end;

    -- -----------------------------------------------------------------
    -- Memory writes
    -- -----------------------------------------------------------------

    admit_port := false;
    if admit_write.valid then
      enqueue_memory[admit_write.func].tail := admit_write.word.tail;
      enqueue_memory[admit_write.func].total := admit_write.word.total;
      admit_port := true;
    end;

    if deliver_write.valid then
      dequeue_memory[deliver_write.func] := deliver_write.word;
      if FAULT = 2 then
        -- the copy waits for a free enqueue write port
        if admit_port then
          enqueue_memory[deliver_write.func].stale := true;
        else
          enqueue_memory[deliver_write.func].delivered := deliver_write.word.total;
          enqueue_memory[deliver_write.func].stale := false;
        end;
      else
        delivered_memory[deliver_write.func] := deliver_write.word.total;
      end;
    end;

    if FAULT = 2 & !admit_port then
      for f : function_t do
        if enqueue_memory[f].stale & !(deliver_write.valid & deliver_write.func = f) &
           !(admit_write.valid & admit_write.func = f) then
          enqueue_memory[f].delivered := dequeue_memory[f].total;
          enqueue_memory[f].stale := false;
        end;
      end;
    end;

    -- the delivery write has the dequeue ports, so the head write is lost
    if FAULT = 1 & head_write.valid & !deliver_write.valid then
      dequeue_memory[head_write.func].head[head_write.class] := head_write.entry;
    end;

    -- -----------------------------------------------------------------
    -- Flop updates: removal
    -- -----------------------------------------------------------------

    if d_valid then
      ghost_pop(d_func, d_class);

      if d_last then
        nonempty[d_func][d_class] := false;
        blocked[d_func][d_class] := false;
      else
        blocked[d_func][d_class] := entry[d_next].wait;
      end;

      -- posted barrier delivered
      if d_class = POSTED then
        for e : entry_t do
          if entry[e].state = QUEUED & entry[e].func = d_func & entry[e].class = NONPOSTED then
            if entry[e].ahead > 0 then
              entry[e].ahead := entry[e].ahead - 1;
            end;
            if entry[e].wait & entry[e].barrier = d_head then
              entry[e].wait := false;
              undefine entry[e].barrier;
              blocked[d_func][NONPOSTED] := false;
            end;
          end;
        end;
      end;

      if entry[d_head].charge = POOL_CHARGE then
        pool_use[d_class] := pool_use[d_class] - 1;
      end;
      undefine entry[d_head];
      entry[d_head].state := FREE;
    end;

    -- -----------------------------------------------------------------
    -- Flop updates: append
    -- -----------------------------------------------------------------

    if admit.valid & admit.drop then
      undefine entry[admit.entry];
      entry[admit.entry].state := FREE;
    end;

    undefine head_write;
    head_write.valid := false;

    if a_valid then
      entry[a_entry].state := QUEUED;
      entry[a_entry].charge := a_charge;
      entry[a_entry].wait := a_wait;
      if a_wait then
        entry[a_entry].barrier := a_barrier;
      end;
      if a_class = NONPOSTED then
        entry[a_entry].ahead := a_posted;
      else
        entry[a_entry].ahead := 0;
      end;
      if a_charge = POOL_CHARGE then
        pool_use[a_class] := pool_use[a_class] + 1;
      end;

      if a_empty then
        if FAULT = 1 then
          head_write.valid := true;
          head_write.func := a_func;
          head_write.class := a_class;
          head_write.entry := a_entry;
        else
          entry[a_entry].first := true;
        end;
        blocked[a_func][a_class] := a_wait;
      else
        entry[a_tail].link := a_entry;
      end;
      nonempty[a_func][a_class] := true;
      ghost_push(a_func, a_class, a_entry);
    end;

    if d_valid & d_searched then
      entry[d_head].first := false;
    end;

    -- -----------------------------------------------------------------
    -- Stage registers
    -- -----------------------------------------------------------------

    admit_written := admit_write;
    undefine admit_write;
    admit_write.valid := a_valid;
    if a_valid then
      admit_write.func := a_func;
      admit_write.word := a_word;
    end;

    deliver_written := deliver_write;
    undefine deliver_write;
    deliver_write.valid := d_valid;
    if d_valid then
      deliver_write.func := d_func;
      deliver_write.word := d_word;
    end;

    admit := next_admit;
    if in_valid then
      entry[new_entry].state := ADMITTING;
      entry[new_entry].func := in_func;
      entry[new_entry].class := in_class;
      entry[new_entry].first := false;
    end;
    deliver := next_deliver;

    if !admit_written.valid then
      undefine admit_written;
      admit_written.valid := false;
    end;
    if !deliver_written.valid then
      undefine deliver_written;
      deliver_written.valid := false;
    end;

    if a_valid then
      rebase_queue(a_func, a_class);
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Reset, after the initialization pass
-- ---------------------------------------------------------------------

startstate
begin
  for f : function_t do
    for c : class_t do
      undefine enqueue_memory[f].tail[c];
      enqueue_memory[f].total[c] := 0;
      if FAULT = 2 then
        enqueue_memory[f].delivered[c] := 0;
      else
        undefine enqueue_memory[f].delivered[c];
      end;
      delivered_memory[f][c] := 0;
      undefine dequeue_memory[f].head[c];
      dequeue_memory[f].total[c] := 0;
      nonempty[f][c] := false;
      blocked[f][c] := false;
      undefine ghost[f][c];
      ghost[f][c].count := 0;
    end;
    if FAULT = 2 then
      enqueue_memory[f].stale := false;
    else
      undefine enqueue_memory[f].stale;
    end;
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  for c : class_t do
    pool_use[c] := 0;
  end;

  undefine admit;
  admit.valid := false;
  undefine admit_write;
  admit_write.valid := false;
  undefine admit_written;
  admit_written.valid := false;
  undefine head_write;
  head_write.valid := false;
  undefine deliver;
  deliver.valid := false;
  undefine deliver_write;
  deliver_write.valid := false;
  undefine deliver_written;
  deliver_written.valid := false;
end;

-- ---------------------------------------------------------------------
-- Ownership
-- ---------------------------------------------------------------------

function ghost_places(e : entry_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for f : function_t do
    for c : class_t do
      for s : 0 .. ENTRIES - 1 do
        if s < ghost[f][c].count & ghost[f][c].slot[s] = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every queued entry is in exactly one queue, and no other entry"
  forall e : entry_t do
    (entry[e].state = QUEUED & ghost_places(e) = 1) |
    (entry[e].state != QUEUED & ghost_places(e) = 0)
  end;

invariant "an admitting entry is the one in the admission stage"
  forall e : entry_t do
    entry[e].state = ADMITTING -> (admit.valid & admit.entry = e)
  end;

invariant "every link follows its queue"
  forall f : function_t do forall c : class_t do forall s : 0 .. ENTRIES - 1 do
    s < ghost[f][c].count ->
      (s + 1 < ghost[f][c].count
         -> (!isundefined(entry[ghost[f][c].slot[s]].link) &
             entry[ghost[f][c].slot[s]].link = ghost[f][c].slot[s + 1])) &
      (s + 1 = ghost[f][c].count -> isundefined(entry[ghost[f][c].slot[s]].link))
  end end end;

-- ---------------------------------------------------------------------
-- Queue state in flops
-- ---------------------------------------------------------------------

invariant "non-empty bit matches the queue"
  forall f : function_t do forall c : class_t do
    nonempty[f][c] = (ghost[f][c].count > 0)
  end end;

invariant "blocked bit matches the head's wait flag"
  forall f : function_t do forall c : class_t do
    blocked[f][c] = (ghost[f][c].count > 0 & entry[ghost[f][c].slot[0]].wait)
  end end;

invariant "wait flag set exactly while an earlier posted TLP is held"
  forall e : entry_t do
    (entry[e].state = QUEUED & entry[e].class = NONPOSTED) ->
      (entry[e].wait = (entry[e].ahead > 0))
  end;

function pool_charged(c : class_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = QUEUED & entry[e].class = c & entry[e].charge = POOL_CHARGE then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "pool use matches pool-charged entries"
  forall c : class_t do
    pool_use[c] = pool_charged(c)
  end;

-- ---------------------------------------------------------------------
-- Deadlock
-- ---------------------------------------------------------------------

liveness "every queue drains"
  forall f : function_t do forall c : class_t do ghost[f][c].count = 0 end end &
  !admit.valid & !deliver.valid;
