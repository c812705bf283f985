-- ---------------------------------------------------------------------
-- bank_protocol.m
-- Bank credit, order and tag table messages
-- ---------------------------------------------------------------------

const
  -- Planted fault: 0 none, 1 a release returns claimed completion space
  FAULT          : 0;

  -- sizes
  FUNCTIONS      : 2;
  TAGS           : 1;
  READ_UNITS     : 2;
  QUEUE_DEPTH    : 3;

  -- limits
  MIN_POSTED     : 1;
  MIN_NONPOSTED  : 0;
  POOL_POSTED    : 1;
  POOL_NONPOSTED : 0;
  CEILING_POSTED : 2;
  CEILING_NONPOSTED : 1;
  WINDOW_PH      : 1;
  WINDOW_NPH     : 1;
  CPL_HEADERS    : 2;
  CPL_ROWS       : 2;

  -- capacity rule
  MIN_SUM        : FUNCTIONS * (MIN_POSTED + MIN_NONPOSTED);
  ENTRIES        : MIN_SUM + POOL_POSTED + POOL_NONPOSTED + WINDOW_PH + WINDOW_NPH + CPL_HEADERS;
  ROWS           : CPL_ROWS;

type
  function_t     : 0 .. FUNCTIONS - 1;
  tag_t          : scalarset(TAGS);
  entries_t      : 0 .. ENTRIES;
  class_t        : enum { POSTED, NONPOSTED, COMPLETION };
  charge_t       : enum { MINIMUM, POOL, WINDOW, SPACE };
  slot_t         : 0 .. QUEUE_DEPTH - 1;
  depth_t        : 0 .. QUEUE_DEPTH;
  units_t        : 0 .. READ_UNITS;
  rows_t         : 0 .. ROWS;
  credit_t       : 0 .. 2;
  space_t        : 0 .. 4;

  tlp_r : record
    func         : function_t;
    class        : class_t;
    charge       : charge_t;
    rows         : units_t;
    ahead        : depth_t;
    origin       : function_t;
  end;

  queue_r : record
    count        : depth_t;
    slot         : array [slot_t] of tlp_r;
  end;

  tag_r : record
    reserved     : boolean;
    func         : function_t;
    size         : units_t;
    headers      : units_t;
    rows         : units_t;
    length       : units_t;
  end;

var
  -- bank
  queue          : array [function_t] of array [class_t] of queue_r;
  entries_free   : entries_t;
  rows_free      : rows_t;
  tlp_open       : boolean;
  open_tlp       : tlp_r;
  pool_use       : array [class_t] of 0 .. 1;
  paused         : array [function_t] of array [class_t] of boolean;

  -- link partner and credit returns in flight
  credit_header  : array [class_t] of credit_t;
  return_header  : array [class_t] of credit_t;

  -- tag table and completion space
  tag            : array [tag_t] of tag_r;
  space_headers  : space_t;
  space_rows     : space_t;
  free_headers   : space_t;
  free_rows      : space_t;

  -- completer
  owed           : array [tag_t] of units_t;
  owed_func      : array [tag_t] of function_t;

-- ---------------------------------------------------------------------
-- Limits
-- ---------------------------------------------------------------------

function minimum(c : class_t) : 0 .. 1;
begin
  if c = POSTED then
    return MIN_POSTED;
  end;
  return MIN_NONPOSTED;
end;

function pool_size(c : class_t) : 0 .. 1;
begin
  if c = POSTED then
    return POOL_POSTED;
  end;
  return POOL_NONPOSTED;
end;

function ceiling(c : class_t) : 0 .. 2;
begin
  if c = POSTED then
    return CEILING_POSTED;
  end;
  return CEILING_NONPOSTED;
end;

function window(c : class_t) : 0 .. 1;
begin
  if c = POSTED then
    return WINDOW_PH;
  end;
  return WINDOW_NPH;
end;

-- ---------------------------------------------------------------------
-- Entries, rows and queues
-- ---------------------------------------------------------------------

procedure take_entry(rows : units_t);
begin
  if entries_free = 0 then
    error "header beat without a free header entry";
  end;
  if rows_free < rows then
    error "payload beat without a free row";
  end;
  entries_free := entries_free - 1;
  rows_free := rows_free - rows;
end;

procedure free_entry(rows : units_t);
begin
  entries_free := entries_free + 1;
  rows_free := rows_free + rows;
end;

procedure open_tlp_for(f : function_t; c : class_t; rows : units_t);
begin
  take_entry(rows);
  undefine open_tlp;
  open_tlp.func := f;
  open_tlp.class := c;
  open_tlp.rows := rows;
  tlp_open := true;
end;

-- A non-posted TLP or completion counts the posted TLPs of its function
-- held ahead of it and waits until they are delivered.
procedure append(tlp : tlp_r);
var
  f : function_t;
  c : class_t;
  t : tlp_r;
begin
  t := tlp;
  f := t.func;
  c := t.class;
  if c = POSTED then
    t.ahead := 0;
  else
    t.ahead := queue[f][POSTED].count;
  end;

  if queue[f][c].count = QUEUE_DEPTH then
    error "queue deeper than the model";
  end;
  queue[f][c].slot[queue[f][c].count] := t;
  queue[f][c].count := queue[f][c].count + 1;
end;

procedure remove_head(f : function_t; c : class_t);
begin
  for s : slot_t do
    if s + 1 < queue[f][c].count then
      queue[f][c].slot[s] := queue[f][c].slot[s + 1];
    else
      undefine queue[f][c].slot[s];
    end;
  end;
  queue[f][c].count := queue[f][c].count - 1;
end;

-- ---------------------------------------------------------------------
-- Returns
-- ---------------------------------------------------------------------

procedure return_credit(c : class_t);
begin
  return_header[c] := return_header[c] + 1;
end;

procedure return_space(headers : units_t; rows : units_t);
begin
  if space_headers + headers > CPL_HEADERS then
    error "completion headers returned above the bank's space";
  end;
  if space_rows + rows > CPL_ROWS then
    error "completion rows returned above the bank's space";
  end;
  space_headers := space_headers + headers;
  space_rows := space_rows + rows;
end;

-- ---------------------------------------------------------------------
-- Link partner: posted and non-posted TLPs
-- ---------------------------------------------------------------------

ruleset f : function_t; c : class_t do
  rule "header beat"
    c != COMPLETION &
    !tlp_open &
    credit_header[c] > 0
  ==>
  begin
    credit_header[c] := credit_header[c] - 1;
    open_tlp_for(f, c, 0);
  end;
end;

-- ---------------------------------------------------------------------
-- Completer and tag lookup
-- ---------------------------------------------------------------------

ruleset t : tag_t; length : units_t do
  rule "completion header beat"
    !tlp_open &
    owed[t] > 0 &
    length <= owed[t]
  ==>
  var
    origin : function_t;
  begin
    origin := owed_func[t];
    if length = 0 then
      owed[t] := 0;
    else
      owed[t] := owed[t] - length;
    end;
    if owed[t] = 0 then
      undefine owed_func[t];
    end;

    -- lookup
    if tag[t].reserved &
       length <= tag[t].length &
       tag[t].headers > 0 &
       length <= tag[t].rows then
      open_tlp_for(tag[t].func, COMPLETION, length);
      open_tlp.charge := SPACE;
      open_tlp.origin := origin;

      tag[t].headers := tag[t].headers - 1;
      tag[t].rows := tag[t].rows - length;
      tag[t].length := tag[t].length - length;
      if tag[t].length = 0 | length = 0 then
        return_space(tag[t].headers, tag[t].rows);
        undefine tag[t];
        tag[t].reserved := false;
      end;
    end;
  end;
end;

ruleset t : tag_t do
  rule "completer abandons request"
    owed[t] > 0
  ==>
  begin
    owed[t] := 0;
    undefine owed_func[t];
  end;
end;

-- ---------------------------------------------------------------------
-- Reservation port
-- ---------------------------------------------------------------------

-- A tag is reserved again only once the completer owes nothing on it.
ruleset t : tag_t; f : function_t; size : units_t do
  rule "reserve"
    size > 0 &
    !tag[t].reserved &
    owed[t] = 0 &
    space_headers >= size &
    space_rows >= size
  ==>
  begin
    space_headers := space_headers - size;
    space_rows := space_rows - size;
    tag[t].reserved := true;
    tag[t].func := f;
    tag[t].size := size;
    tag[t].headers := size;
    tag[t].rows := size;
    tag[t].length := size;
    owed[t] := size;
    owed_func[t] := f;
  end;
end;

ruleset t : tag_t do
  rule "release"
    tag[t].reserved
  ==>
  begin
    if FAULT = 1 then
      return_space(tag[t].size, tag[t].size);
    else
      return_space(tag[t].headers, tag[t].rows);
    end;
    undefine tag[t];
    tag[t].reserved := false;
  end;
end;

-- ---------------------------------------------------------------------
-- Bank: last beat, charge and append
-- ---------------------------------------------------------------------

ruleset drop : boolean do
  rule "last beat"
    tlp_open
  ==>
  var
    t : tlp_r;
    f : function_t;
    c : class_t;
    held : depth_t;
  begin
    t := open_tlp;
    f := t.func;
    c := t.class;
    tlp_open := false;
    undefine open_tlp;

    -- ECRC failure
    if drop then
      if c = COMPLETION then
        free_headers := free_headers + 1;
        free_rows := free_rows + t.rows;
      else
        return_credit(c);
      end;
      free_entry(t.rows);
      return;
    end;

    -- charge
    if c != COMPLETION then
      held := queue[f][c].count;
      if held < minimum(c) then
        t.charge := MINIMUM;
      elsif held < ceiling(c) & pool_use[c] < pool_size(c) then
        t.charge := POOL;
        pool_use[c] := pool_use[c] + 1;
      else
        t.charge := WINDOW;
      end;
      if t.charge != WINDOW then
        return_credit(c);
      end;
    end;

    append(t);
  end;
end;

-- ---------------------------------------------------------------------
-- Bank: pick and delivery
-- ---------------------------------------------------------------------

ruleset f : function_t; c : class_t do
  rule "deliver"
    queue[f][c].count > 0 &
    !paused[f][c] &
    queue[f][c].slot[0].ahead = 0
  ==>
  var
    t : tlp_r;
  begin
    t := queue[f][c].slot[0];
    remove_head(f, c);

    if c = COMPLETION & t.origin != f then
      error "completion delivered to another function than its request's";
    end;

    -- release waiters
    if c = POSTED then
      for k : class_t do
        if k != POSTED then
          for s : slot_t do
            if s < queue[f][k].count then
              if queue[f][k].slot[s].ahead > 0 then
                queue[f][k].slot[s].ahead := queue[f][k].slot[s].ahead - 1;
              end;
            end;
          end;
        end;
      end;
    end;

    -- returns
    switch t.charge
      case WINDOW:
        return_credit(c);
      case POOL:
        pool_use[c] := pool_use[c] - 1;
      case SPACE:
        free_headers := free_headers + 1;
        free_rows := free_rows + t.rows;
    end;

    free_entry(t.rows);
  end;
end;

-- ---------------------------------------------------------------------
-- Returns in flight
-- ---------------------------------------------------------------------

ruleset c : class_t do
  rule "header credit reaches the link"
    return_header[c] > 0
  ==>
  begin
    if credit_header[c] >= window(c) then
      error "header credit returned above the window";
    end;
    return_header[c] := return_header[c] - 1;
    credit_header[c] := credit_header[c] + 1;
  end;
end;

rule "completion space reaches the tag table"
  free_headers > 0 | free_rows > 0
==>
begin
  return_space(free_headers, free_rows);
  free_headers := 0;
  free_rows := 0;
end;

-- ---------------------------------------------------------------------
-- Application and software
-- ---------------------------------------------------------------------

-- Only function 0 is paused, so that function 1 shows that a stalled
-- consumer delays no other function. A pause is never lifted, so the drain
-- check below sees a consumer that stays stalled.
ruleset c : class_t do
  rule "pause"
    !paused[0][c]
  ==>
  begin
    paused[0][c] := true;
  end;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate
begin
  for f : function_t do
    for c : class_t do
      undefine queue[f][c];
      queue[f][c].count := 0;
      paused[f][c] := false;
    end;
  end;
  entries_free := ENTRIES;
  rows_free := ROWS;
  tlp_open := false;
  undefine open_tlp;

  for c : class_t do
    pool_use[c] := 0;
    credit_header[c] := 0;
    return_header[c] := 0;
  end;
  credit_header[POSTED] := WINDOW_PH;
  credit_header[NONPOSTED] := WINDOW_NPH;

  for t : tag_t do
    undefine tag[t];
    tag[t].reserved := false;
    owed[t] := 0;
    undefine owed_func[t];
  end;
  space_headers := CPL_HEADERS;
  space_rows := CPL_ROWS;
  free_headers := 0;
  free_rows := 0;
end;

-- ---------------------------------------------------------------------
-- Ownership
-- ---------------------------------------------------------------------

function open_count(c : class_t) : 0 .. 1;
begin
  if tlp_open & open_tlp.class = c then
    return 1;
  end;
  return 0;
end;

function entries_held() : 0 .. 31;
var
  n : 0 .. 31;
begin
  n := open_count(POSTED) + open_count(NONPOSTED) + open_count(COMPLETION);
  for f : function_t do
    for c : class_t do
      n := n + queue[f][c].count;
    end;
  end;
  return n;
end;

function rows_held() : 0 .. 31;
var
  n : 0 .. 31;
begin
  n := 0;
  if tlp_open then
    n := open_tlp.rows;
  end;
  for f : function_t do
    for c : class_t do
      for s : slot_t do
        if s < queue[f][c].count then
          n := n + queue[f][c].slot[s].rows;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "no header entry lost or doubled"
  entries_free + entries_held() = ENTRIES;

invariant "no payload row lost or doubled"
  rows_free + rows_held() = ROWS;

-- ---------------------------------------------------------------------
-- Credit
-- ---------------------------------------------------------------------

function charged(c : class_t; k : charge_t) : 0 .. 15;
var
  n : 0 .. 15;
begin
  n := 0;
  for f : function_t do
    for s : slot_t do
      if s < queue[f][c].count & queue[f][c].slot[s].charge = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "header credit conserved"
  forall c : class_t do
    c != COMPLETION ->
      credit_header[c] + return_header[c] + open_count(c) + charged(c, WINDOW) = window(c)
  end;

invariant "pool use matches pool-charged TLPs"
  forall c : class_t do
    c != COMPLETION -> (pool_use[c] = charged(c, POOL) & pool_use[c] <= pool_size(c))
  end;

function held_minimum(f : function_t; c : class_t) : 0 .. 15;
var
  n : 0 .. 15;
begin
  n := 0;
  for s : slot_t do
    if s < queue[f][c].count & queue[f][c].slot[s].charge = MINIMUM then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "minimum charges never exceed the minimum"
  forall f : function_t do forall c : class_t do
    c != COMPLETION -> held_minimum(f, c) <= minimum(c)
  end end;

-- ---------------------------------------------------------------------
-- Completion space
-- ---------------------------------------------------------------------

function space_held(rows : boolean) : 0 .. 15;
var
  n : 0 .. 15;
begin
  n := 0;
  for t : tag_t do
    if tag[t].reserved then
      if rows then
        n := n + tag[t].rows;
      else
        n := n + tag[t].headers;
      end;
    end;
  end;
  if tlp_open & open_tlp.class = COMPLETION then
    if rows then
      n := n + open_tlp.rows;
    else
      n := n + 1;
    end;
  end;
  for f : function_t do
    for s : slot_t do
      if s < queue[f][COMPLETION].count then
        if rows then
          n := n + queue[f][COMPLETION].slot[s].rows;
        else
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "completion headers conserved"
  space_headers + free_headers + space_held(false) = CPL_HEADERS;

invariant "completion rows conserved"
  space_rows + free_rows + space_held(true) = CPL_ROWS;

-- ---------------------------------------------------------------------
-- Deadlock
-- ---------------------------------------------------------------------

-- Every queue can drain except those held by a pause, directly or behind
-- a paused posted queue of the same function.
function drained() : boolean;
begin
  if tlp_open then
    return false;
  end;
  for c : class_t do
    if return_header[c] > 0 then
      return false;
    end;
  end;
  if free_headers > 0 | free_rows > 0 then
    return false;
  end;
  for f : function_t do
    for c : class_t do
      if queue[f][c].count > 0 & !paused[f][c] then
        if !(queue[f][c].slot[0].ahead > 0 & paused[f][POSTED]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

liveness "every queue not held by a pause drains"
  drained();
