-- Read planner messages
--
-- Two streams of two tags each and two dies. Die 0 has two credits, so two
-- groups of one command can merge there, and die 1 has one. Stream 0 sends
-- one-group reads to die 0, two-group reads that can merge on die 0 and
-- malformed reads. Stream 1 sends reads split over both dies and reads with
-- one group on die 1 and one unmapped slot. The pool holds two reads and
-- the completion return path one completion. A reset may come at any time.
-- It clears the planner, and a completion that a channel was offering or
-- still owed becomes a stale completion that may arrive later.
--
-- Left out: layout and weight writes, the scheduler's weights (any eligible
-- stream may be walked), the class bit, the CID (written once when the tag
-- is given and read once at release, so tag ownership covers it), rel_ready
-- stalls, the lookahead depth (a die's queue and lookahead form one queue),
-- and the time a die takes to answer (the completion is offered as soon as
-- the read leaves).

const
  STREAM_COUNT: 2;
  TAGS_PER_STREAM: 2;
  TAG_COUNT: 4;
  DIE_COUNT: 2;
  MOST_CREDITS: 2;
  POOL_ENTRIES: 2;

  -- A stream waiting for a die is eligible whenever that die has a credit.
  -- Set false to wake it only on a credit return, which loses the wake-up
  -- when the return arrives between the walker's miss and the wait mark.
  WAKE_ON_CREDIT_LEVEL: true;

  -- The channels deliver completions of reads issued before a reset only
  -- until cmd_ready rises. Set false to let them arrive at any later time.
  STALE_BEFORE_READY: true;

  -- completion status, in rising severity
  OK: 0;
  MEDIA: 1;
  UNMAPPED: 2;
  MALFORMED: 3;

  -- command shapes
  ONE_DIE0: 0;
  SAME_DIE: 1;
  BAD_RANGE: 2;
  TWO_DIES: 3;
  WITH_HOLE: 4;

type
  stream_t: 0..STREAM_COUNT-1;
  seq_t: 0..TAGS_PER_STREAM-1;
  tag_t: 0..TAG_COUNT-1;
  die_t: 0..DIE_COUNT-1;
  credit_t: 0..MOST_CREDITS;
  group_t: 0..1;
  groups_t: 0..2;
  slots_t: 0..2;
  status_t: 0..3;
  shape_t: 0..4;

  command_t: record
    shape: shape_t;
    pooled: boolean;
    walked: groups_t;
    count: slots_t;
    status: status_t;
    done: boolean;
  end;

  die_queue_t: record
    size: 0..MOST_CREDITS;
    tag: array [0..MOST_CREDITS-1] of tag_t;
  end;

  completion_t: record
    valid: boolean;
    tag: tag_t;
    slots: slots_t;
    status: status_t;
    echo: slots_t;
  end;

  local_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- intake
  next_seq: array [stream_t] of seq_t;
  unreleased: array [stream_t] of 0..TAGS_PER_STREAM;
  malformed: local_t;

  -- pool, walker and tag table, by tag
  command: array [tag_t] of command_t;
  missed: array [stream_t] of die_t;
  waiting: array [stream_t] of die_t;
  credits: array [die_t] of credit_t;
  local: local_t;

  -- partition
  returning: array [die_t] of credit_t;
  die_queue: array [die_t] of die_queue_t;
  busy: array [die_t] of tag_t;
  returns: completion_t;

  -- channel
  answer: array [die_t] of completion_t;
  stale: array [die_t] of tag_t;

  -- reset
  clearing: boolean;

  -- host, ghost
  quiet: boolean;

  owned: array [tag_t] of boolean;
  first_owned: array [stream_t] of seq_t;

-- Tags, shapes and dies

function tag_of(stream: stream_t; seq: seq_t): tag_t;
begin
  return stream * TAGS_PER_STREAM + seq;
end;

function stream_of(tag: tag_t): stream_t;
begin
  return tag / TAGS_PER_STREAM;
end;

function seq_of(tag: tag_t): seq_t;
begin
  return tag % TAGS_PER_STREAM;
end;

function oldest_seq(stream: stream_t): seq_t;
begin
  return (next_seq[stream] + TAGS_PER_STREAM - unreleased[stream]) % TAGS_PER_STREAM;
end;

function given(tag: tag_t): boolean;
begin
  return (seq_of(tag) + TAGS_PER_STREAM - oldest_seq(stream_of(tag))) % TAGS_PER_STREAM
         < unreleased[stream_of(tag)];
end;

function stream_sends(stream: stream_t; shape: shape_t): boolean;
begin
  return stream = 0 ? shape <= BAD_RANGE : shape > BAD_RANGE;
end;

function group_count(shape: shape_t): groups_t;
begin
  if shape = ONE_DIE0 then
    return 1;
  elsif shape = BAD_RANGE then
    return 0;
  else
    return 2;
  end;
end;

function slot_count(shape: shape_t): slots_t;
begin
  return group_count(shape);
end;

function group_is_read(shape: shape_t; group: group_t): boolean;
begin
  return !(shape = WITH_HOLE & group = 1);
end;

function group_die(shape: shape_t; group: group_t): die_t;
begin
  if shape = WITH_HOLE | (shape = TWO_DIES & group = 1) then
    return 1;
  else
    return 0;
  end;
end;

function die_credits(die: die_t): credit_t;
begin
  return die = 0 ? MOST_CREDITS : 1;
end;

-- Die 1 always reports a media error, so a completion counted for the
-- wrong command shows in the released status.
function die_status(die: die_t): status_t;
begin
  return die = 1 ? MEDIA : OK;
end;

function expected_status(shape: shape_t): status_t;
begin
  if shape = BAD_RANGE then
    return MALFORMED;
  elsif shape = WITH_HOLE then
    return UNMAPPED;
  elsif shape = TWO_DIES then
    return MEDIA;
  else
    return OK;
  end;
end;

function worse(a: status_t; b: status_t): status_t;
begin
  return a > b ? a : b;
end;

-- Pool

function pool_size(): 0..TAG_COUNT;
var size: 0..TAG_COUNT;
begin
  size := 0;
  for tag: tag_t do
    if !isundefined(command[tag].shape) then
      if command[tag].pooled then
        size := size + 1;
      end;
    end;
  end;
  return size;
end;

-- The stream's oldest read still in the pool, or TAG_COUNT for none
function pool_head(stream: stream_t): 0..TAG_COUNT;
var tag: tag_t;
begin
  for age: seq_t do
    if age < unreleased[stream] then
      tag := tag_of(stream, (oldest_seq(stream) + age) % TAGS_PER_STREAM);
      if command[tag].pooled then
        return tag;
      end;
    end;
  end;
  return TAG_COUNT;
end;

function eligible(stream: stream_t): boolean;
begin
  if pool_head(stream) = TAG_COUNT | !isundefined(missed[stream]) then
    return false;
  elsif isundefined(waiting[stream]) then
    return true;
  else
    return WAKE_ON_CREDIT_LEVEL & credits[waiting[stream]] > 0;
  end;
end;

-- A message of this tag on its way to the release unit, stale ones aside
function in_flight(tag: tag_t): boolean;
begin
  for die: die_t do
    for slot: 0..MOST_CREDITS-1 do
      if slot < die_queue[die].size then
        if die_queue[die].tag[slot] = tag then
          return true;
        end;
      end;
    end;
    if answer[die].valid then
      if answer[die].tag = tag then
        return true;
      end;
    end;
  end;
  if returns.valid then
    if returns.tag = tag then
      return true;
    end;
  end;
  if local.valid then
    if local.tag = tag then
      return true;
    end;
  end;
  if malformed.valid then
    if malformed.tag = tag then
      return true;
    end;
  end;
  return command[tag].pooled;
end;

-- Clearing

procedure drop_completion(var message: completion_t);
begin
  undefine message;
  message.valid := false;
end;

procedure drop_local(var message: local_t);
begin
  undefine message;
  message.valid := false;
end;

procedure clear_planner();
begin
  for stream: stream_t do
    next_seq[stream] := 0;
    unreleased[stream] := 0;
    undefine missed[stream];
    undefine waiting[stream];
    undefine first_owned[stream];
  end;
  for tag: tag_t do
    undefine command[tag];
    owned[tag] := false;
  end;
  for die: die_t do
    credits[die] := die_credits(die);
    returning[die] := 0;
    undefine die_queue[die];
    die_queue[die].size := 0;
    undefine busy[die];
  end;
  drop_local(malformed);
  drop_local(local);
  drop_completion(returns);
end;

-- Count a completion into its tag's lane
procedure count_completion(tag: tag_t; slots: slots_t; status: status_t; echo: slots_t);
begin
  if !given(tag) then
    error "completion for a tag that is not given";
  end;
  if command[tag].done then
    error "completion for a tag that is already done";
  end;
  if command[tag].count + slots > echo then
    error "slots done exceed the slot count";
  end;

  command[tag].count := command[tag].count + slots;
  command[tag].status := worse(command[tag].status, status);
  if command[tag].count = echo then
    command[tag].done := true;
  end;
end;

-- Send the head read of a die, with the next one when merged
procedure issue(die: die_t; taken: groups_t);
var tag: tag_t;
begin
  tag := die_queue[die].tag[0];
  if answer[die].valid then
    error "die read to a die that has one outstanding";
  end;

  if taken = 1 & die_queue[die].size = 2 then
    die_queue[die].tag[0] := die_queue[die].tag[1];
  else
    undefine die_queue[die].tag[0];
  end;
  undefine die_queue[die].tag[1];
  die_queue[die].size := die_queue[die].size - taken;
  returning[die] := returning[die] + taken;

  busy[die] := tag;
  answer[die].valid := true;
  answer[die].tag := tag;
  answer[die].slots := taken;
  answer[die].status := die_status(die);
  answer[die].echo := slot_count(command[tag].shape);
end;

startstate "reset"
begin
  clear_planner();
  for die: die_t do
    drop_completion(answer[die]);
    undefine stale[die];
  end;
  clearing := true;
  quiet := false;
end;

-- Host and intake

ruleset stream: stream_t; shape: shape_t do
  rule "accept read"
    stream_sends(stream, shape)
    & !quiet
    & !clearing
    & unreleased[stream] < TAGS_PER_STREAM
    & (shape = BAD_RANGE ? !malformed.valid : pool_size() < POOL_ENTRIES)
  ==>
  var tag: tag_t;
  begin
    tag := tag_of(stream, next_seq[stream]);
    if owned[tag] then
      error "tag given to a second unreleased command";
    end;
    owned[tag] := true;
    if isundefined(first_owned[stream]) then
      first_owned[stream] := seq_of(tag);
    end;

    command[tag].shape := shape;
    command[tag].pooled := shape != BAD_RANGE;
    command[tag].walked := 0;
    command[tag].count := 0;
    command[tag].status := OK;
    command[tag].done := false;

    -- Queue the malformed completion
    if shape = BAD_RANGE then
      malformed.valid := true;
      malformed.tag := tag;
    end;

    next_seq[stream] := (next_seq[stream] + 1) % TAGS_PER_STREAM;
    unreleased[stream] := unreleased[stream] + 1;
  end;
end;

-- Walker

ruleset stream: stream_t do
  rule "walk next group"
    eligible(stream)
    & (group_is_read(command[pool_head(stream)].shape, command[pool_head(stream)].walked)
       | !local.valid)
  ==>
  var tag: tag_t;
      group: group_t;
      die: die_t;
      shape: shape_t;
  begin
    tag := pool_head(stream);
    shape := command[tag].shape;
    group := command[tag].walked;

    if !group_is_read(shape, group) then
      -- Complete the unmapped group locally
      local.valid := true;
      local.tag := tag;
    elsif credits[group_die(shape, group)] = 0 then
      -- Leave the read in the pool at this group
      missed[stream] := group_die(shape, group);
    else
      die := group_die(shape, group);
      credits[die] := credits[die] - 1;
      if die_queue[die].size = die_credits(die) then
        error "die read into a full die queue";
      end;
      die_queue[die].tag[die_queue[die].size] := tag;
      die_queue[die].size := die_queue[die].size + 1;
    end;

    if isundefined(missed[stream]) then
      undefine waiting[stream];
      command[tag].walked := command[tag].walked + 1;
      if command[tag].walked = group_count(shape) then
        command[tag].pooled := false;
      end;
    end;
  end;

  rule "mark stream waiting"
    !isundefined(missed[stream])
  ==>
  begin
    waiting[stream] := missed[stream];
    undefine missed[stream];
  end;
end;

ruleset die: die_t do
  rule "credits arrive"
    returning[die] > 0
  ==>
  begin
    if credits[die] + returning[die] > die_credits(die) then
      error "credits above the maximum";
    end;
    credits[die] := credits[die] + returning[die];
    returning[die] := 0;

    -- Wake the streams waiting for this die
    if !WAKE_ON_CREDIT_LEVEL then
      for stream: stream_t do
        if !isundefined(waiting[stream]) then
          if waiting[stream] = die then
            undefine waiting[stream];
          end;
        end;
      end;
    end;
  end;
end;

-- Partition and channel

ruleset die: die_t do
  rule "issue die read"
    isundefined(busy[die]) & die_queue[die].size > 0
  ==>
  begin
    issue(die, 1);
  end;

  rule "issue merged die read"
    isundefined(busy[die])
    & die_queue[die].size = 2
    & die_queue[die].tag[1] = die_queue[die].tag[0]
  ==>
  begin
    issue(die, 2);
  end;

  rule "accept completion"
    answer[die].valid & !returns.valid
  ==>
  begin
    if isundefined(busy[die]) then
      error "completion of a current read for an idle die";
    end;
    if busy[die] != answer[die].tag then
      error "completion of a current read with another tag";
    end;
    undefine busy[die];
    returns := answer[die];
    drop_completion(answer[die]);
  end;

  rule "stale completion arrives"
    !isundefined(stale[die]) & (STALE_BEFORE_READY -> clearing)
  ==>
  begin
    if !isundefined(busy[die]) then
      if busy[die] = stale[die] then
        error "stale completion taken for the new read of its die";
      end;
    end;
    undefine stale[die];
  end;
end;

-- Release unit

rule "take partition completion"
  returns.valid
==>
var head: completion_t;
begin
  head := returns;
  drop_completion(returns);
  count_completion(head.tag, head.slots, head.status, head.echo);
end;

rule "take unmapped completion"
  local.valid
==>
var tag: tag_t;
begin
  tag := local.tag;
  drop_local(local);
  count_completion(tag, 1, UNMAPPED, slot_count(command[tag].shape));
end;

rule "take malformed completion"
  malformed.valid
==>
var tag: tag_t;
begin
  tag := malformed.tag;
  drop_local(malformed);
  count_completion(tag, 0, MALFORMED, 0);
end;

ruleset stream: stream_t do
  rule "release oldest"
    unreleased[stream] > 0
    & command[tag_of(stream, oldest_seq(stream))].done
  ==>
  var tag: tag_t;
  begin
    tag := tag_of(stream, oldest_seq(stream));

    -- Check the release against the host's own record
    if !owned[tag] then
      error "release of a tag that no command owns";
    end;
    if first_owned[stream] != seq_of(tag) then
      error "release out of acceptance order";
    end;
    if in_flight(tag) then
      error "release before every group has completed";
    end;
    if command[tag].count != slot_count(command[tag].shape) then
      error "release with wrong slots done";
    end;
    if command[tag].status != expected_status(command[tag].shape) then
      error "release with wrong status";
    end;

    owned[tag] := false;
    undefine command[tag];
    unreleased[stream] := unreleased[stream] - 1;
    if owned[tag_of(stream, (seq_of(tag) + 1) % TAGS_PER_STREAM)] then
      first_owned[stream] := (seq_of(tag) + 1) % TAGS_PER_STREAM;
    else
      undefine first_owned[stream];
    end;
  end;
end;

-- Reset

rule "reset"
  !quiet
==>
begin
  -- Keep the channels' answers as stale completions
  for die: die_t do
    if answer[die].valid then
      stale[die] := answer[die].tag;
    end;
    drop_completion(answer[die]);
  end;
  clear_planner();
  clearing := true;
end;

rule "layout clear ends"
  clearing
==>
begin
  clearing := false;
  if STALE_BEFORE_READY then
    for die: die_t do
      undefine stale[die];
    end;
  end;
end;

-- Progress

-- Once the host stops sending and resetting, every accepted read must be
-- released. Deadlock detection (stuck) flags any quiet state in which
-- nothing can move before that, and this rule keeps the end state alive.
rule "host goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "every read released"
  quiet & !clearing & forall tag: tag_t do !owned[tag] end
==>
begin
end;

-- Ownership

invariant "a die has at most one read outstanding"
  forall die: die_t do
    answer[die].valid -> !isundefined(busy[die])
  end;

invariant "credits stay between zero and the maximum and are conserved"
  forall die: die_t do
    credits[die] + returning[die] + die_queue[die].size = die_credits(die)
  end;

invariant "a tag is given to exactly one unreleased command"
  forall tag: tag_t do
    given(tag) = owned[tag]
  end;

-- Coverage

cover "two groups of one command leave as one die read"
  exists die: die_t do answer[die].valid & answer[die].slots = 2 end;

cover "a stream waits for a die credit"
  exists stream: stream_t do !isundefined(waiting[stream]) end;

cover "both tags of a stream are given"
  exists stream: stream_t do unreleased[stream] = TAGS_PER_STREAM end;

cover "an unmapped and a channel completion wait together"
  local.valid & returns.valid;

cover "a malformed read waits behind an earlier read"
  exists stream: stream_t do
    unreleased[stream] = 2
    & command[tag_of(stream, (oldest_seq(stream) + 1) % TAGS_PER_STREAM)].shape = BAD_RANGE
    & !command[tag_of(stream, oldest_seq(stream))].done
  end;

cover "a stale completion is on its way after a reset"
  exists die: die_t do !isundefined(stale[die]) end;
