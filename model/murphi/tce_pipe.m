-- Release pipeline, cycle by cycle

const
  TAGS: 2;
  CREDITS: 2;
  BARS: 2;
  QUEUE: 1;
  FULL: 2;
  USES: QUEUE + 1;
  USE_MAX: 2 * FULL;

type
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  return_t: 0..TAGS;
  bar_t: scalarset(BARS);
  bytes_t: 1..FULL;
  count_t: 0..USE_MAX;
  credit_t: 0..CREDITS;
  use_t: 0..USES-1;

  desc_t: record
    bar: bar_t;
    last: boolean;
    bytes: bytes_t;
    use: use_t;
  end;

  ctx_t: record
    bar: bar_t;
    bytes: bytes_t;
  end;

  tag_reg_t: record
    valid: boolean;
    tag: tag_t;
  end;

  sector_reg_t: record
    valid: boolean;
    tag: tag_t;
    ctx: ctx_t;
  end;

  commit_reg_t: record
    valid: boolean;
    bar: bar_t;
    bytes: bytes_t;
  end;

  barrier_t: record
    expected: count_t;
    committed: count_t;
    armed: boolean;
    use: use_t;
  end;

var
  -- Descriptor queue, walker and request register
  queue: array [0..QUEUE-1] of desc_t;
  queue_count: 0..QUEUE;
  walking: boolean;
  walk_desc: desc_t;
  request: tag_reg_t;

  -- Tag ring, tracker and reorder control
  tail: tag_t;
  head: tag_t;
  in_use: tag_count_t;
  tracker: array [tag_t] of ctx_t;
  awaiting: array [tag_t] of boolean;
  valid: array [tag_t] of boolean;

  -- Return register and reorder-buffer storage
  return_reg: tag_reg_t;
  rob_written: array [tag_t] of boolean;

  -- Release register with its context, read stages and staging
  release_reg: sector_reg_t;
  read_address: sector_reg_t;
  read_data: sector_reg_t;
  staging: array [0..CREDITS-1] of sector_reg_t;
  staging_count: credit_t;
  next_beat: tag_t;

  -- Credit and commit returns, top commit register and credit count
  credit_reg: boolean;
  commit_reg: commit_reg_t;
  commit_top: commit_reg_t;
  credits: credit_t;

  -- Barrier tables
  barrier: array [bar_t] of barrier_t;

  -- Software view, for the checks only
  open_use: array [bar_t] of boolean;
  forming_use: array [bar_t] of use_t;

function sectors_after_release(): 0..TAGS+CREDITS;
var
  count: 0..TAGS+CREDITS;
begin
  count := staging_count;
  if release_reg.valid then count := count + 1; endif;
  if read_address.valid then count := count + 1; endif;
  if read_data.valid then count := count + 1; endif;
  return count;
end;

function commits_pending(): boolean;
begin
  return sectors_after_release() > 0 | commit_reg.valid | commit_top.valid;
end;

-- Drained condition of the power-off sequence
function idle(): boolean;
begin
  return queue_count = 0 & !walking & in_use = 0 & credits = CREDITS & !commits_pending();
end;

-- Anything of use u of barrier b that has not been committed yet
function use_in_flight(b: bar_t; u: use_t): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < queue_count then
      if queue[i].bar = b & queue[i].use = u then return true; endif;
    endif;
  endfor;
  if walking then
    if walk_desc.bar = b & walk_desc.use = u then return true; endif;
  endif;
  for t: tag_t do
    if awaiting[t] | valid[t] then
      if tracker[t].bar = b then return true; endif;
    endif;
  endfor;
  if request.valid then
    if tracker[request.tag].bar = b then return true; endif;
  endif;
  if return_reg.valid then
    if tracker[return_reg.tag].bar = b then return true; endif;
  endif;
  if release_reg.valid then
    if release_reg.ctx.bar = b then return true; endif;
  endif;
  if read_address.valid then
    if read_address.ctx.bar = b then return true; endif;
  endif;
  if read_data.valid then
    if read_data.ctx.bar = b then return true; endif;
  endif;
  for i := 0 to CREDITS - 1 do
    if i < staging_count then
      if staging[i].ctx.bar = b then return true; endif;
    endif;
  endfor;
  if commit_reg.valid then
    if commit_reg.bar = b then return true; endif;
  endif;
  if commit_top.valid then
    if commit_top.bar = b then return true; endif;
  endif;
  return false;
end;

procedure clear_sector(var s: sector_reg_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_tag(var r: tag_reg_t);
begin
  undefine r;
  r.valid := false;
end;

-- One rising edge of core_clk. Every decision reads the registers as they
-- were before the edge, so stages are updated from the output end back.
procedure clock(ret_tag: return_t; smem_ready: boolean);
var
  release: boolean;
  take: boolean;
  leave: boolean;
  load: boolean;
  freeing: boolean;
  b: bar_t;
  u: use_t;
  d: desc_t;
  beat: sector_reg_t;
begin
  -- Decide from the registers before the edge
  release := valid[head] & credits > 0;
  take := smem_ready & staging_count > 0;
  freeing := release;
  leave := queue_count > 0 & !walking;
  if leave then
    leave := !barrier[queue[0].bar].armed;
  endif;
  load := walking & (in_use < TAGS | freeing);

  -- Count the commit registered at the top
  if commit_top.valid then
    b := commit_top.bar;
    u := barrier[b].use;
    if barrier[b].committed + commit_top.bytes > barrier[b].expected then
      error "commit beyond the expected count";
    endif;
    if barrier[b].armed & barrier[b].committed + commit_top.bytes = barrier[b].expected then
      -- Check that the whole use has been committed
      undefine commit_top;
      commit_top.valid := false;
      if use_in_flight(b, u) then
        error "barrier completed before its use was committed";
      endif;
      barrier[b].expected := 0;
      barrier[b].committed := 0;
      barrier[b].armed := false;
      barrier[b].use := (u + 1) % USES;
    else
      barrier[b].committed := barrier[b].committed + commit_top.bytes;
    endif;
  endif;
  commit_top := commit_reg;

  -- Return the credit reported in this cycle and take one for a release
  if credit_reg then
    if credits = CREDITS then
      error "credit returned beyond the staging depth";
    endif;
    credits := credits + 1;
  endif;
  if release then
    credits := credits - 1;
  endif;

  -- Write the presented beat when shared memory is ready
  credit_reg := take;
  undefine commit_reg;
  commit_reg.valid := false;
  if take then
    beat := staging[0];
    if beat.tag != next_beat then
      error "beat written out of tag order";
    endif;
    next_beat := (next_beat + 1) % TAGS;
    commit_reg.valid := true;
    commit_reg.bar := beat.ctx.bar;
    commit_reg.bytes := beat.ctx.bytes;
    for i := 0 to CREDITS - 1 do
      if i + 1 < staging_count then
        staging[i] := staging[i + 1];
      else
        clear_sector(staging[i]);
      endif;
    endfor;
    staging_count := staging_count - 1;
  endif;

  -- Write the staging buffer from the expansion stages
  if read_data.valid then
    if staging_count = CREDITS then
      error "staging buffer overflow";
    endif;
    staging[staging_count] := read_data;
    staging_count := staging_count + 1;
  endif;

  -- Read the reorder buffer
  clear_sector(read_data);
  if read_address.valid then
    if return_reg.valid & return_reg.tag = read_address.tag then
      error "reorder-buffer entry read and written at one edge";
    endif;
    if !rob_written[read_address.tag] then
      error "released data is not the return of this tag";
    endif;
    read_data := read_address;
    rob_written[read_address.tag] := false;
  endif;
  read_address := release_reg;

  -- Release the head tag and its context to the partitions, which frees the tag
  clear_sector(release_reg);
  if release then
    if !rob_written[head] then
      error "valid bit set before the reorder-buffer write";
    endif;
    release_reg.valid := true;
    release_reg.tag := head;
    release_reg.ctx := tracker[head];
    undefine tracker[head];
    valid[head] := false;
    head := (head + 1) % TAGS;
    in_use := in_use - 1;
  endif;

  -- Write the reorder buffer and set the valid bit
  if return_reg.valid then
    if rob_written[return_reg.tag] | valid[return_reg.tag] then
      error "reorder-buffer entry overwritten before its release";
    endif;
    rob_written[return_reg.tag] := true;
    valid[return_reg.tag] := true;
  endif;

  -- Register an awaited return and drop a stray one
  clear_tag(return_reg);
  if ret_tag < TAGS then
    if awaiting[ret_tag] then
      return_reg.valid := true;
      return_reg.tag := ret_tag;
      awaiting[ret_tag] := false;
    endif;
  endif;

  -- Transfer the request on the L2 port, which is always ready here
  if request.valid then
    awaiting[request.tag] := true;
    clear_tag(request);
  endif;

  -- Allocate the next tag in order, including one freed at this edge
  if load then
    if in_use = TAGS | awaiting[tail] | valid[tail] | !isundefined(tracker[tail].bar) then
      error "tag allocated while still held";
    endif;
    request.valid := true;
    request.tag := tail;
    tracker[tail].bar := walk_desc.bar;
    tracker[tail].bytes := walk_desc.bytes;
    tail := (tail + 1) % TAGS;
    in_use := in_use + 1;
    walking := false;
    undefine walk_desc;
  endif;

  -- Let the head descriptor leave the queue unless its barrier is armed
  if leave then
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
    barrier[d.bar].expected := barrier[d.bar].expected + d.bytes;
    if d.last then
      barrier[d.bar].armed := true;
    endif;
    walking := true;
    walk_desc := d;
  endif;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  walking := false;
  undefine walk_desc;
  clear_tag(request);
  tail := 0;
  head := 0;
  in_use := 0;
  undefine tracker;
  for t: tag_t do
    awaiting[t] := false;
    valid[t] := false;
    rob_written[t] := false;
  endfor;
  clear_tag(return_reg);
  clear_sector(release_reg);
  clear_sector(read_address);
  clear_sector(read_data);
  for i := 0 to CREDITS - 1 do
    clear_sector(staging[i]);
  endfor;
  staging_count := 0;
  next_beat := 0;
  credit_reg := false;
  undefine commit_reg;
  commit_reg.valid := false;
  undefine commit_top;
  commit_top.valid := false;
  credits := CREDITS;
  for b: bar_t do
    barrier[b].expected := 0;
    barrier[b].committed := 0;
    barrier[b].armed := false;
    barrier[b].use := 0;
    open_use[b] := false;
    forming_use[b] := 0;
  endfor;
end;

-- Clock edge with an L2 return or none, and no new descriptor
ruleset ret_tag: return_t; smem_ready: boolean do
  rule "edge"
  begin
    clock(ret_tag, smem_ready);
  end;
end;

-- Clock edge at which a descriptor is accepted, at most two to a use
ruleset ret_tag: return_t; smem_ready: boolean; bar: bar_t; bytes: bytes_t; last: boolean do
  rule "edge with descriptor"
    queue_count < QUEUE & (last | !open_use[bar])
  ==>
  var
    slot: 0..QUEUE-1;
  begin
    clock(ret_tag, smem_ready);
    slot := queue_count;
    queue[slot].bar := bar;
    queue[slot].last := last;
    queue[slot].bytes := bytes;
    queue[slot].use := forming_use[bar];
    queue_count := slot + 1;
    if last then
      open_use[bar] := false;
      forming_use[bar] := (forming_use[bar] + 1) % USES;
    else
      open_use[bar] := true;
    endif;
  end;
end;

invariant "credits are conserved"
  credits + sectors_after_release() + (credit_reg ? 1 : 0) = CREDITS;

invariant "tags in use match the ring"
  (tail + TAGS - head) % TAGS = in_use % TAGS;

invariant "armed barrier has its use in flight"
  forall b: bar_t do
    barrier[b].armed -> use_in_flight(b, barrier[b].use)
  endforall;

invariant "drained engine holds nothing"
  idle() ->
    (!request.valid & !return_reg.valid & !release_reg.valid & !read_address.valid
     & !read_data.valid & staging_count = 0 & !credit_reg & !commit_reg.valid & !commit_top.valid
     & forall t: tag_t do !awaiting[t] & !valid[t] & !rob_written[t] endforall);

liveness "engine can drain"
  idle();
