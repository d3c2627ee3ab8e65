-- L2 read protocol, message level

const
  TAGS: 3;
  CREDITS: 2;
  BARS: 2;
  QUEUE: 2;
  MAX_SECTORS: 1;
  USES: QUEUE + 1;
  USE_MAX: 2 * MAX_SECTORS;

type
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  bar_t: scalarset(BARS);
  count_t: 0..USE_MAX;
  credit_t: 0..CREDITS;
  sectors_t: 1..MAX_SECTORS;
  use_t: 0..USES-1;

  desc_t: record
    bar: bar_t;
    last: boolean;
    sectors: sectors_t;
    use: use_t;
  end;

  ctx_t: record
    bar: bar_t;
  end;

  rob_state_t: enum { R_FREE, R_AWAIT, R_VALID };

  -- Sector data stands for the context of the request that it answers
  rob_t: record
    state: rob_state_t;
    ctx: ctx_t;
    data: ctx_t;
    err: boolean;
  end;

  ret_msg_t: record
    full: boolean;
    data: ctx_t;
    err: boolean;
  end;

  sector_msg_t: record
    err: boolean;
    ctx: ctx_t;
  end;

  commit_msg_t: record
    full: boolean;
    bar: bar_t;
    err: boolean;
  end;

  -- Keep expected minus committed sectors, which is all that the compare
  -- depends on
  barrier_t: record
    outstanding: count_t;
    armed: boolean;
    err: boolean;
    use: use_t;
  end;

var
  -- Descriptor queue and walker
  queue: array [0..QUEUE-1] of desc_t;
  queue_count: 0..QUEUE;
  walking: boolean;
  walk_desc: desc_t;
  walk_next: 0..MAX_SECTORS-1;

  -- Tags and reorder buffer
  tail: tag_t;
  head: tag_t;
  in_use: tag_count_t;
  rob: array [tag_t] of rob_t;

  -- L2 and its return messages
  l2_held: array [tag_t] of boolean;
  ret_msg: array [tag_t] of ret_msg_t;

  -- Credits, staging and commits
  credits: credit_t;
  staging: array [0..CREDITS-1] of sector_msg_t;
  staging_count: credit_t;
  credits_in_flight: credit_t;
  commit: commit_msg_t;

  -- Barriers
  barrier: array [bar_t] of barrier_t;

  -- Software view and error record, for the checks only
  open_use: array [bar_t] of boolean;
  forming_use: array [bar_t] of use_t;
  use_err: array [bar_t] of boolean;

function drained(): boolean;
begin
  return queue_count = 0 & !walking & in_use = 0 & credits = CREDITS & !commit.full;
end;

-- Anything of use u of barrier b that has not been committed yet. Sectors
-- carry no use, since the hold rule is checked where descriptors leave.
function use_in_flight(b: bar_t; u: use_t): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < queue_count then
      if queue[i].bar = b & queue[i].use = u then
        return true;
      endif;
    endif;
  endfor;
  if walking then
    if walk_desc.bar = b & walk_desc.use = u then
      return true;
    endif;
  endif;
  for t: tag_t do
    if rob[t].state != R_FREE then
      if rob[t].ctx.bar = b then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to CREDITS - 1 do
    if i < staging_count then
      if staging[i].ctx.bar = b then
        return true;
      endif;
    endif;
  endfor;
  if commit.full then
    if commit.bar = b then
      return true;
    endif;
  endif;
  return false;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  walking := false;
  undefine walk_desc;
  walk_next := 0;
  tail := 0;
  head := 0;
  in_use := 0;
  for t: tag_t do
    rob[t].state := R_FREE;
    undefine rob[t].ctx;
    undefine rob[t].data;
    undefine rob[t].err;
    l2_held[t] := false;
    ret_msg[t].full := false;
    undefine ret_msg[t].data;
    undefine ret_msg[t].err;
  endfor;
  credits := CREDITS;
  undefine staging;
  staging_count := 0;
  credits_in_flight := 0;
  undefine commit;
  commit.full := false;
  for b: bar_t do
    barrier[b].outstanding := 0;
    barrier[b].armed := false;
    barrier[b].err := false;
    barrier[b].use := 0;
    open_use[b] := false;
    forming_use[b] := 0;
    use_err[b] := false;
  endfor;
end;

-- Software offers a descriptor, at most two to a use
ruleset b: bar_t; n: sectors_t; last: boolean do
  rule "descriptor accepted"
    queue_count < QUEUE & (last | !open_use[b])
  ==>
  begin
    queue[queue_count].bar := b;
    queue[queue_count].last := last;
    queue[queue_count].sectors := n;
    queue[queue_count].use := forming_use[b];
    queue_count := queue_count + 1;

    -- Start the next use after a last descriptor
    if last then
      open_use[b] := false;
      forming_use[b] := (forming_use[b] + 1) % USES;
    else
      open_use[b] := true;
    endif;
  end;
end;

-- Descriptor leaves the queue unless its barrier is armed
rule "descriptor leaves queue"
  queue_count > 0 & !walking & !barrier[queue[0].bar].armed
==>
var
  d: desc_t;
begin
  d := queue[0];
  for i := 0 to QUEUE - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  queue_count := queue_count - 1;

  if barrier[d.bar].use != d.use then
    error "descriptor adds to another use of its barrier";
  endif;
  assert barrier[d.bar].outstanding + d.sectors <= USE_MAX "use exceeds the model's count";
  barrier[d.bar].outstanding := barrier[d.bar].outstanding + d.sectors;
  if d.last then
    barrier[d.bar].armed := true;
  endif;

  walking := true;
  walk_desc := d;
  walk_next := 0;
end;

-- Walker allocates the next tag in order and the L2 takes the request
rule "request"
  walking & in_use < TAGS
==>
var
  last_sector: boolean;
begin
  if rob[tail].state != R_FREE | l2_held[tail] | ret_msg[tail].full then
    error "tag allocated while still held";
  endif;

  last_sector := walk_next = walk_desc.sectors - 1;
  rob[tail].state := R_AWAIT;
  rob[tail].ctx.bar := walk_desc.bar;
  l2_held[tail] := true;
  tail := (tail + 1) % TAGS;
  in_use := in_use + 1;

  if last_sector then
    walking := false;
    undefine walk_desc;
    walk_next := 0;
  else
    walk_next := walk_next + 1;
  endif;
end;

-- L2 answers any request it holds, in any order
ruleset t: tag_t; err: boolean do
  rule "L2 return"
    l2_held[t]
  ==>
  begin
    if ret_msg[t].full then
      error "second return of one tag in flight";
    endif;
    ret_msg[t].full := true;
    ret_msg[t].data := rob[t].ctx;
    ret_msg[t].err := err;
    l2_held[t] := false;
  end;
end;

-- Reorder buffer takes a return
ruleset t: tag_t do
  rule "return arrives"
    ret_msg[t].full
  ==>
  begin
    if rob[t].state != R_AWAIT then
      error "return for a tag that is not awaiting one";
    endif;
    rob[t].state := R_VALID;
    rob[t].data := ret_msg[t].data;
    rob[t].err := ret_msg[t].err;
    if ret_msg[t].err then
      use_err[rob[t].ctx.bar] := true;
    endif;
    ret_msg[t].full := false;
    undefine ret_msg[t].data;
    undefine ret_msg[t].err;
  end;
end;

-- Head sector released to the partitions
rule "release"
  rob[head].state = R_VALID & credits > 0
==>
begin
  if rob[head].data != rob[head].ctx then
    error "released data is not the return of this tag";
  endif;
  if staging_count = CREDITS then
    error "staging buffer overflow";
  endif;

  staging[staging_count].err := rob[head].err;
  staging[staging_count].ctx := rob[head].ctx;
  staging_count := staging_count + 1;
  credits := credits - 1;

  rob[head].state := R_FREE;
  undefine rob[head].ctx;
  undefine rob[head].data;
  undefine rob[head].err;
  head := (head + 1) % TAGS;
  in_use := in_use - 1;
end;

-- Partitions write the oldest staged sector, return a credit and report the commit
rule "shared-memory write"
  staging_count > 0 & !commit.full
==>
begin
  commit.full := true;
  commit.bar := staging[0].ctx.bar;
  commit.err := staging[0].err;

  for i := 0 to CREDITS - 1 do
    if i + 1 < staging_count then
      staging[i] := staging[i + 1];
    else
      undefine staging[i];
    endif;
  endfor;
  staging_count := staging_count - 1;
  credits_in_flight := credits_in_flight + 1;
end;

rule "credit arrives"
  credits_in_flight > 0
==>
begin
  if credits = CREDITS then
    error "credit returned beyond the staging depth";
  endif;
  credits := credits + 1;
  credits_in_flight := credits_in_flight - 1;
end;

-- Barrier unit counts a commit
rule "commit arrives"
  commit.full
==>
var
  b: bar_t;
  u: use_t;
begin
  b := commit.bar;
  u := barrier[b].use;
  if barrier[b].outstanding = 0 then
    error "commit beyond the expected count";
  endif;

  barrier[b].outstanding := barrier[b].outstanding - 1;
  barrier[b].err := barrier[b].err | commit.err;
  undefine commit;
  commit.full := false;

  if barrier[b].armed & barrier[b].outstanding = 0 then
    -- Check that the whole use has been committed
    if use_in_flight(b, u) then
      error "barrier completed before its use was committed";
    endif;
    if barrier[b].err != use_err[b] then
      error "completion error flag differs from the use's returns";
    endif;
    use_err[b] := false;
    barrier[b].armed := false;
    barrier[b].err := false;
    barrier[b].use := (u + 1) % USES;
  endif;
end;

invariant "credits are conserved"
  credits + staging_count + credits_in_flight = CREDITS;

invariant "tags in use match the ring"
  in_use = (tail + TAGS - head) % TAGS | (in_use = TAGS & tail = head);

invariant "armed barrier has its use in flight"
  forall b: bar_t do
    barrier[b].armed -> use_in_flight(b, barrier[b].use)
  endforall;

invariant "drained engine holds no sector"
  drained() ->
    (forall t: tag_t do rob[t].state = R_FREE & !l2_held[t] & !ret_msg[t].full endforall
     & staging_count = 0 & credits_in_flight = 0);

liveness "engine can drain"
  drained();
