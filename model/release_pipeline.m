-- Completion and release pipeline

const
  -- streams, tags and completion sources
  STREAM_COUNT: 2;
  FIRST_STREAM_TAGS: 2;
  SECOND_STREAM_TAGS: 1;
  TAG_COUNT: 3;
  SOURCE_COUNT: 2;
  FIRST_BUFFER_DEPTH: 2;
  SECOND_BUFFER_DEPTH: 1;

  -- largest command of each stream
  FIRST_STREAM_SLOTS: 3;
  SECOND_STREAM_SLOTS: 2;
  MOST_SLOTS: 3;

  -- The slots field of a queued completion holds 0 to 2 here, against 0 to
  -- 7 in the RTL, and every completion from a channel carries one slot. A
  -- third completion of one tag then meets the limit of the field, as a
  -- completion of four planes meets it in the RTL.
  FIELD_TOP: 2;

  -- Cycles that the oldest command of a stream may wait for its release
  -- after its last slot has been counted. The model reaches exactly 7, so
  -- a limit of 6 shows the longest wait as a trace.
  WAIT_LIMIT: 7;

  -- Forward the whole word of the last two writes, ahead of the
  -- newly-given flag. Set true to see a first completion start from a
  -- count that its command never wrote.
  FORWARD_WHOLE_WORD: false;

  -- A completion that needs a read waits in stage 0 while the write port
  -- writes its word, because the macro returns an unknown word then. Set
  -- false to let it read, which the lane rule would then rely on.
  HOLD_READ_ON_WRITE: true;

  -- A boundary buffer adds a completion to its newest entry only while the
  -- sum fits the slots field. Set false to let the sum wrap, as the 3-bit
  -- field of the RTL would.
  COMBINE_WITHIN_FIELD: true;

  -- Set true to add a completion to the newest entry also when that entry
  -- is the only one and leaves for stage 0 in the same cycle.
  COMBINE_INTO_LEAVING: false;

  -- Set false to give a combined entry the status of the newer completion
  -- instead of the more severe one.
  COMBINE_KEEPS_WORST: true;

  -- The release pick passes over a stream whose oldest tag shares the word
  -- that the completion pipeline writes in the next cycle. Set false to
  -- pick it anyway, so its read waits for that write in its pending
  -- register.
  SKIP_WRITTEN_WORD: true;

  OK: 0;
  MEDIA: 1;

type
  stream_t: 0..STREAM_COUNT-1;
  seq_t: 0..FIRST_STREAM_TAGS-1;
  seq_count_t: 0..FIRST_STREAM_TAGS;
  tag_t: 0..TAG_COUNT-1;
  tag_choice_t: 0..TAG_COUNT;
  source_t: 0..SOURCE_COUNT-1;
  position_t: 0..FIRST_BUFFER_DEPTH-1;
  depth_t: 0..FIRST_BUFFER_DEPTH;
  field_t: 0..FIELD_TOP;
  slots_t: 1..MOST_SLOTS;
  count_t: 0..MOST_SLOTS;
  status_t: OK..MEDIA;
  wait_t: 0..WAIT_LIMIT;
  offer_t: 0..FIRST_STREAM_SLOTS + SECOND_STREAM_SLOTS;

  -- An undefined lane holds no value (unknown in simulation). Current
  -- marks a lane written by the command that now owns its tag.
  lane_t: record
    count: count_t;
    status: status_t;
    current: boolean;
  end;

  word_t: array [seq_t] of lane_t;

  -- Slots is the field that the RTL carries. Carried is the number of slots
  -- that the completion really brings, which a wrapped sum loses.
  completion_t: record
    tag: tag_t;
    slots: field_t;
    carried: slots_t;
    status: status_t;
    echo: slots_t;
  end;

  buffer_t: record
    count: depth_t;
    entry: array [position_t] of completion_t;
  end;

  held_t: record
    valid: boolean;
    completion: completion_t;
    waited: 0..2;
  end;

  stage1_t: record
    valid: boolean;
    completion: completion_t;
    newly: boolean;
    read: boolean;
    collided: boolean;
  end;

  stage2_t: record
    valid: boolean;
    tag: tag_t;
    carried: slots_t;
    lane: lane_t;
    done: boolean;
    word: word_t;
  end;

  written_t: record
    valid: boolean;
    tag: tag_t;
    lane: lane_t;
    word: word_t;
  end;

  read_t: record
    valid: boolean;
    tag: tag_t;
  end;

  command_t: record
    slots: slots_t;
    sent: count_t;
    counted: count_t;
    truth: status_t;
  end;

var
  -- macros, one word per stream
  count_word: array [stream_t] of word_t;
  cid_known: array [tag_t] of boolean;

  -- intake and tag flags
  next_seq: array [stream_t] of seq_t;
  oldest_seq: array [stream_t] of seq_t;
  unreleased: array [stream_t] of seq_count_t;
  given_tag: array [tag_t] of boolean;
  newly: array [tag_t] of boolean;

  -- boundary buffers and completion pipeline
  buffer: array [source_t] of buffer_t;
  held: held_t;
  stage1: stage1_t;
  stage2: stage2_t;
  last_write: written_t;

  -- release pick and read
  done: array [tag_t] of boolean;
  head: array [stream_t] of seq_t;
  search_from: stream_t;
  pending: read_t;
  release_read: read_t;

  -- ghost
  command: array [tag_t] of command_t;
  waited: array [stream_t] of wait_t;

-- Sizes

function stream_tags(stream: stream_t): seq_count_t;
begin
  return stream = 0 ? FIRST_STREAM_TAGS : SECOND_STREAM_TAGS;
end;

function stream_slots(stream: stream_t): slots_t;
begin
  return stream = 0 ? FIRST_STREAM_SLOTS : SECOND_STREAM_SLOTS;
end;

function depth(source: source_t): depth_t;
begin
  return source = 0 ? FIRST_BUFFER_DEPTH : SECOND_BUFFER_DEPTH;
end;

-- Offer 0 gives no tag, the next ones give a tag of the first stream
-- with one slot and more, then one of the second stream
function offer_stream(offer: offer_t): stream_t;
begin
  return offer > FIRST_STREAM_SLOTS ? 1 : 0;
end;

function offer_slots(offer: offer_t): 0..MOST_SLOTS;
begin
  return offer > FIRST_STREAM_SLOTS ? offer - FIRST_STREAM_SLOTS : offer;
end;

-- Tags

function tag_of(stream: stream_t; seq: seq_t): tag_t;
begin
  return stream * FIRST_STREAM_TAGS + seq;
end;

function stream_of(tag: tag_t): stream_t;
begin
  return tag < FIRST_STREAM_TAGS ? 0 : 1;
end;

function seq_of(tag: tag_t): seq_t;
begin
  return tag - stream_of(tag) * FIRST_STREAM_TAGS;
end;

-- Every tag of a stream lies in the stream's one word, in the lane of its
-- sequence number
function same_word(first: tag_t; second: tag_t): boolean;
begin
  return stream_of(first) = stream_of(second);
end;

function oldest(stream: stream_t): tag_t;
begin
  return tag_of(stream, oldest_seq[stream]);
end;

function given(tag: tag_t): boolean;
begin
  return given_tag[tag];
end;

function complete(tag: tag_t): boolean;
begin
  return command[tag].counted = command[tag].slots;
end;

function picked(tag: tag_t): boolean;
begin
  return (pending.valid & pending.tag = tag) | (release_read.valid & release_read.tag = tag);
end;

function picked_count(stream: stream_t): seq_count_t;
var count: seq_count_t;
begin
  count := 0;
  if pending.valid & stream_of(pending.tag) = stream then
    count := count + 1;
  end;
  if release_read.valid & stream_of(release_read.tag) = stream then
    count := count + 1;
  end;
  return count;
end;

function worse(first: status_t; second: status_t): status_t;
begin
  return first > second ? first : second;
end;

-- The first completion of a command of two or more slots reports a media
-- error and the others are ok, so a status that is replaced instead of
-- kept at its worst, or a lane of another command, shows in the release.
function arrival_status(tag: tag_t): status_t;
begin
  return command[tag].slots >= 2 & command[tag].sent = 0 ? MEDIA : OK;
end;

-- Every ghost slot sent is in a buffer, in the pipeline or counted
function slots_accounted(): boolean;
var total: array [tag_t] of 0..4 * MOST_SLOTS;
begin
  for tag: tag_t do
    total[tag] := given_tag[tag] ? command[tag].counted : 0;
  end;
  for source: source_t do
    for position: position_t do
      if position < buffer[source].count then
        total[buffer[source].entry[position].tag] := total[buffer[source].entry[position].tag]
                                                      + buffer[source].entry[position].carried;
      end;
    end;
  end;
  if held.valid then
    total[held.completion.tag] := total[held.completion.tag] + held.completion.carried;
  end;
  if stage1.valid then
    total[stage1.completion.tag] := total[stage1.completion.tag] + stage1.completion.carried;
  end;
  if stage2.valid then
    total[stage2.tag] := total[stage2.tag] + stage2.carried;
  end;
  for tag: tag_t do
    if total[tag] != (given_tag[tag] ? command[tag].sent : 0) then
      return false;
    end;
  end;
  return true;
end;

-- Stage 0

-- A completion needs no read when a write in its forwarding window
-- will supply its lane or when its tag is newly given
function needs_read(): boolean;
var tag: tag_t;
    covered: boolean;
begin
  if !held.valid then
    return false;
  end;
  tag := held.completion.tag;
  if FORWARD_WHOLE_WORD then
    covered := (stage1.valid & same_word(stage1.completion.tag, tag))
             | (stage2.valid & same_word(stage2.tag, tag));
  else
    covered := (stage1.valid & stage1.completion.tag = tag)
             | (stage2.valid & stage2.tag = tag);
  end;
  return !newly[tag] & !covered;
end;

function held_back(): boolean;
begin
  return HOLD_READ_ON_WRITE & needs_read() & stage2.valid
         & same_word(stage2.tag, held.completion.tag);
end;

function completion_read(): boolean;
begin
  return needs_read() & !held_back();
end;

-- Boundary buffers

function head_valid(source: source_t; arrival: tag_choice_t): boolean;
begin
  return buffer[source].count > 0 | arrival != TAG_COUNT;
end;

-- A one-slot completion of the tag is added to the newest entry unless
-- that entry leaves in this cycle or the sum would not fit the field
function combines(source: source_t; tag: tag_t; pop: boolean): boolean;
var count: depth_t;
begin
  count := buffer[source].count;
  if count = 0 then
    return false;
  end;
  return buffer[source].entry[count - 1].tag = tag
         & (COMBINE_INTO_LEAVING | !(pop & count = 1))
         & (!COMBINE_WITHIN_FIELD | buffer[source].entry[count - 1].slots + 1 <= FIELD_TOP);
end;

-- A partition offers a completion only when its buffer can take it
function room(source: source_t; tag: tag_t; pop: boolean): boolean;
begin
  return buffer[source].count < depth(source) | pop | combines(source, tag, pop);
end;

-- Serve the buffer first, else the boundary register, then add the
-- boundary register to the newest entry or store it behind that entry
procedure step_buffer(var queue: buffer_t; size: depth_t; arriving: boolean;
                      combine: boolean; incoming: completion_t; pop: boolean);
var buffered: boolean;
    drain: boolean;
    push: boolean;
    tail: position_t;
begin
  buffered := queue.count > 0;
  drain := pop & buffered;
  push := arriving & !(pop & !buffered) & !combine;

  -- Add to the newest entry
  if combine then
    tail := queue.count - 1;
    queue.entry[tail].slots := (queue.entry[tail].slots + incoming.slots) % (FIELD_TOP + 1);
    queue.entry[tail].carried := queue.entry[tail].carried + incoming.carried;
    if COMBINE_KEEPS_WORST then
      queue.entry[tail].status := worse(queue.entry[tail].status, incoming.status);
    else
      queue.entry[tail].status := incoming.status;
    end;
  end;

  -- Drain the oldest entry
  if drain then
    for position: position_t do
      if position + 1 < queue.count then
        queue.entry[position] := queue.entry[position + 1];
      end;
    end;
    undefine queue.entry[queue.count - 1];
    queue.count := queue.count - 1;
  end;

  -- Store behind the newest entry
  if push then
    if queue.count = size then
      error "a boundary buffer overflows";
    end;
    queue.entry[queue.count] := incoming;
    queue.count := queue.count + 1;
  end;
end;

-- Stage 0 takes a head whenever it does not wait. The parameter chooses
-- the source only when both have one.
function source_allowed(source: source_t; first: tag_choice_t; second: tag_choice_t): boolean;
var both: boolean;
    only_second: boolean;
begin
  if held.valid & held_back() then
    return source = 0;
  end;
  both := head_valid(0, first) & head_valid(1, second);
  only_second := !head_valid(0, first) & head_valid(1, second);
  return both | source = (only_second ? 1 : 0);
end;

-- The source that stage 0 takes from in this cycle
function popped(index: source_t; source: source_t; first: tag_choice_t;
                second: tag_choice_t): boolean;
begin
  return index = source & !(held.valid & held_back())
         & head_valid(source, source = 0 ? first : second);
end;

-- Release

-- A stream is clear when its head tag is done and, with the skip, the
-- completion pipeline writes no tag of its word in the next cycle
function stream_clear(stream: stream_t): boolean;
var tag: tag_t;
begin
  tag := tag_of(stream, head[stream]);
  if !done[tag] then
    return false;
  end;
  return !(SKIP_WRITTEN_WORD & stage1.valid & same_word(stage1.completion.tag, tag));
end;

function passed_over(stream: stream_t): boolean;
begin
  return done[tag_of(stream, head[stream])] & !stream_clear(stream);
end;

-- The first clear stream from the one after the last pick, or
-- STREAM_COUNT for none
function release_pick(): 0..STREAM_COUNT;
var stream: stream_t;
begin
  for step: stream_t do
    stream := (search_from + step) % STREAM_COUNT;
    if stream_clear(stream) then
      return stream;
    end;
  end;
  return STREAM_COUNT;
end;

-- Mark a lane that the command now owning the tag has not written. Its
-- old value is dropped, because no rule may use it.
procedure forget_lane(var lane: lane_t);
begin
  if !isundefined(lane.count) then
    lane.count := 0;
    lane.status := OK;
    lane.current := false;
  end;
end;

-- Stage 1

-- Check a lane value taken from the macro or a forwarded write
procedure check_source(lane: lane_t; from_read: boolean; collided: boolean);
begin
  if from_read & collided then
    error "count taken from a read presented in the cycle of a write to its word";
  end;
  if isundefined(lane.count) then
    error "count taken from a lane that was never written";
  end;
  if !lane.current then
    error "count taken from a lane that this command has not written";
  end;
end;

procedure compute_stage1(var result: stage2_t);
var tag: tag_t;
    base: lane_t;
    forwarded: word_t;
    from_forward: boolean;
    from_read: boolean;
    newly_zero: boolean;
begin
  undefine result;
  result.valid := false;
  if !stage1.valid then
    return;
  end;

  tag := stage1.completion.tag;
  undefine forwarded;
  undefine base;
  from_forward := false;
  from_read := false;
  newly_zero := false;

  -- Pick the source of the lane
  if FORWARD_WHOLE_WORD then
    if stage2.valid & same_word(stage2.tag, tag) then
      forwarded := stage2.word;
      from_forward := true;
    elsif last_write.valid & same_word(last_write.tag, tag) then
      forwarded := last_write.word;
      from_forward := true;
    end;
    if from_forward then
      base := forwarded[seq_of(tag)];
    elsif stage1.newly then
      newly_zero := true;
    else
      from_read := true;
    end;
  else
    if stage2.valid & stage2.tag = tag then
      base := stage2.lane;
    elsif last_write.valid & last_write.tag = tag then
      base := last_write.lane;
    elsif stage1.newly then
      newly_zero := true;
    else
      from_read := true;
    end;
  end;

  if from_read then
    if !stage1.read then
      error "lane needed from a read that was not presented";
    end;
    if !stage1.collided then
      base := count_word[stream_of(tag)][seq_of(tag)];
    end;
  end;

  if newly_zero then
    base.count := 0;
    base.status := OK;
    base.current := true;
  else
    check_source(base, from_read, stage1.collided);
  end;

  -- Add the completion
  if base.count + stage1.completion.slots > stage1.completion.echo then
    error "slots done exceed the slot count";
  end;
  result.valid := true;
  result.tag := tag;
  result.carried := stage1.completion.carried;
  result.lane.count := base.count + stage1.completion.slots;
  result.lane.status := worse(base.status, stage1.completion.status);
  result.lane.current := true;
  result.done := result.lane.count = stage1.completion.echo;

  -- Keep the whole word for the old forwarding rule
  if FORWARD_WHOLE_WORD then
    if from_forward then
      result.word := forwarded;
    elsif stage1.read & !stage1.collided then
      result.word := count_word[stream_of(tag)];
    end;
    result.word[seq_of(tag)] := result.lane;
  end;
end;

startstate "reset"
begin
  undefine count_word;
  for tag: tag_t do
    given_tag[tag] := false;
    cid_known[tag] := false;
    newly[tag] := false;
    done[tag] := false;
  end;
  for stream: stream_t do
    next_seq[stream] := 0;
    oldest_seq[stream] := 0;
    unreleased[stream] := 0;
    head[stream] := 0;
    waited[stream] := 0;
  end;
  for source: source_t do
    undefine buffer[source];
    buffer[source].count := 0;
  end;
  undefine held;
  held.valid := false;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine last_write;
  last_write.valid := false;
  search_from := 0;
  undefine pending;
  pending.valid := false;
  undefine release_read;
  release_read.valid := false;
  undefine command;
end;

-- One clock cycle. Intake may give the next tag of a stream (the offer
-- sets stream and slot count), each boundary register may hold a new
-- one-slot completion (TAG_COUNT for none), and stage 0 takes the head of
-- any source that has one, since the sources may be served in any order.
ruleset offer: offer_t;
        first: tag_choice_t;
        second: tag_choice_t;
        source: source_t do
  rule "clock"
    (offer = 0 | unreleased[offer_stream(offer)] < stream_tags(offer_stream(offer)))
    & (first = TAG_COUNT
       | (given(first)
          & command[first].sent < command[first].slots))
    & (second = TAG_COUNT
       | (given(second)
          & command[second].sent + (first = second ? 1 : 0) < command[second].slots))
    & source_allowed(source, first, second)
    & (first = TAG_COUNT | room(0, first, popped(0, source, first, second)))
    & (second = TAG_COUNT | room(1, second, popped(1, source, first, second)))
  ==>
  var give: 0..MOST_SLOTS;
      give_stream: stream_t;
      arrival: array [source_t] of tag_choice_t;
      incoming: array [source_t] of completion_t;
      candidate: completion_t;
      take: boolean;
      taken: boolean;
      combine: boolean;
      grant: boolean;
      load: boolean;
      chosen: 0..STREAM_COUNT;
      next_stage1: stage1_t;
      next_stage2: stage2_t;
      freed: array [stream_t] of boolean;
      tag: tag_t;
      stream: stream_t;
      lane: lane_t;
      granted: read_t;
  begin
    give := offer_slots(offer);
    give_stream := offer_stream(offer);
    arrival[0] := first;
    arrival[1] := second;

    -- Release the tag read last cycle
    for index: stream_t do
      freed[index] := false;
    end;
    if release_read.valid then
      tag := release_read.tag;
      stream := stream_of(tag);
      if tag != oldest(stream) then
        error "release out of order";
      end;
      if !complete(tag) then
        error "release before every slot has completed";
      end;
      lane := count_word[stream][seq_of(tag)];
      if isundefined(lane.count) then
        error "release read a lane that was never written";
      end;
      if !lane.current then
        error "release read a lane of another command";
      end;
      if lane.count != command[tag].slots then
        error "release with wrong slots done";
      end;
      if lane.status != command[tag].truth then
        error "release with wrong status";
      end;
      if !cid_known[tag] then
        error "release read an unknown CID";
      end;
      undefine command[tag];
      given_tag[tag] := false;
      oldest_seq[stream] := (oldest_seq[stream] + 1) % stream_tags(stream);
      freed[stream] := true;
    end;

    -- Count the cycles that each stream's done oldest tag waits
    for index: stream_t do
      if !freed[index] & unreleased[index] > 0 & complete(oldest(index)) then
        if waited[index] = WAIT_LIMIT then
          error "a done oldest tag waits too long for its release";
        end;
        waited[index] := waited[index] + 1;
      else
        waited[index] := 0;
      end;
    end;

    -- Present the release read in a cycle that completions leave free,
    -- unless either macro writes its word
    grant := pending.valid
             & !completion_read()
             & !(stage2.valid & same_word(stage2.tag, pending.tag))
             & !(give != 0 & give_stream = stream_of(pending.tag));

    -- Keep the granted tag for the release in the next cycle
    undefine granted;
    granted.valid := grant;
    if grant then
      granted.tag := pending.tag;
    end;

    -- Pick the next release whenever the pending register is free or issues
    load := !pending.valid | grant;
    chosen := STREAM_COUNT;
    if load then
      chosen := release_pick();
    end;
    cover chosen != STREAM_COUNT & exists index: stream_t do passed_over(index) end
      "a stream is passed over while another stream's release is picked";

    -- Register the completions of the boundary registers
    undefine incoming;
    for index: source_t do
      if arrival[index] != TAG_COUNT then
        tag := arrival[index];
        incoming[index].tag := tag;
        incoming[index].slots := 1;
        incoming[index].carried := 1;
        incoming[index].status := arrival_status(tag);
        incoming[index].echo := command[tag].slots;
        command[tag].sent := command[tag].sent + 1;
        command[tag].truth := worse(command[tag].truth, incoming[index].status);
      end;
    end;

    -- Take one head into stage 0 unless the held completion waits
    take := !(held.valid & held_back());
    taken := take & head_valid(source, arrival[source]);
    undefine candidate;
    if taken then
      if buffer[source].count > 0 then
        candidate := buffer[source].entry[0];
      else
        candidate := incoming[source];
      end;
    end;
    for index: source_t do
      if arrival[index] != TAG_COUNT & buffer[index].count > 0 then
        cover !(taken & index = source & buffer[index].count = 1)
              & buffer[index].entry[buffer[index].count - 1].tag = arrival[index]
              & buffer[index].entry[buffer[index].count - 1].slots = FIELD_TOP
          "a completion meets a newest entry of its tag with a full slots field";
        cover taken & index = source & buffer[index].count = 1
              & buffer[index].entry[0].tag = arrival[index]
          "a completion meets an entry of its tag that leaves";
        cover taken & index = source & buffer[index].count = 2
              & buffer[index].entry[1].tag = arrival[index]
              & buffer[index].entry[1].slots < FIELD_TOP
          "a completion is added to the newest entry while the oldest leaves";
        cover !(taken & index = source & buffer[index].count = 1)
              & buffer[index].entry[buffer[index].count - 1].tag = arrival[index]
              & buffer[index].entry[buffer[index].count - 1].status != incoming[index].status
          "a completion is added to an entry of another status";
      end;
      combine := arrival[index] != TAG_COUNT
                 & combines(index, arrival[index], taken & index = source);
      step_buffer(buffer[index], depth(index), arrival[index] != TAG_COUNT, combine,
                  incoming[index], taken & index = source);
    end;

    -- Add in stage 1 with the read data or a forwarded lane
    compute_stage1(next_stage2);

    -- Move the held completion into stage 1 unless it must wait
    undefine next_stage1;
    next_stage1.valid := false;
    if held.valid & held_back() then
      if held.waited = 2 then
        error "a completion waits more than two cycles for a write of its word";
      end;
      held.waited := held.waited + 1;
    elsif held.valid then
      next_stage1.valid := true;
      next_stage1.completion := held.completion;
      next_stage1.newly := newly[held.completion.tag];
      next_stage1.read := needs_read();
      next_stage1.collided := needs_read() & stage2.valid
                              & same_word(stage2.tag, held.completion.tag);
      newly[held.completion.tag] := false;
    end;
    if take then
      undefine held;
      held.valid := false;
      if taken then
        held.valid := true;
        held.completion := candidate;
        held.waited := 0;
      end;
    end;

    -- Write stage 2 under its lane mask and mark the tag done
    if stage2.valid then
      tag := stage2.tag;
      count_word[stream_of(tag)][seq_of(tag)] := stage2.lane;
      if stage2.done then
        if done[tag] then
          error "a tag completes twice";
        end;
        done[tag] := true;
      end;
      command[tag].counted := command[tag].counted + stage2.carried;
      last_write.valid := true;
      last_write.tag := tag;
      last_write.lane := stage2.lane;
      last_write.word := stage2.word;
    else
      undefine last_write;
      last_write.valid := false;
    end;

    -- Move the picked stream's head on and clear its done flag
    if load then
      undefine pending;
      pending.valid := false;
    end;
    if chosen != STREAM_COUNT then
      tag := tag_of(chosen, head[chosen]);
      done[tag] := false;
      head[chosen] := (head[chosen] + 1) % stream_tags(chosen);
      search_from := (chosen + 1) % STREAM_COUNT;
      pending.valid := true;
      pending.tag := tag;
    end;

    -- Give the next tag and write its CID lane
    if give != 0 then
      tag := tag_of(give_stream, next_seq[give_stream]);
      if done[tag] then
        error "a tag is given while its done flag is set";
      end;
      given_tag[tag] := true;
      newly[tag] := true;
      cid_known[tag] := true;
      forget_lane(count_word[give_stream][seq_of(tag)]);
      if next_stage2.valid & stream_of(next_stage2.tag) = give_stream then
        forget_lane(next_stage2.word[seq_of(tag)]);
      end;
      if last_write.valid & stream_of(last_write.tag) = give_stream then
        forget_lane(last_write.word[seq_of(tag)]);
      end;
      command[tag].slots := give;
      command[tag].sent := 0;
      command[tag].counted := 0;
      command[tag].truth := OK;
      next_seq[give_stream] := (next_seq[give_stream] + 1) % stream_tags(give_stream);
      unreleased[give_stream] := unreleased[give_stream] + 1;
    end;

    for index: stream_t do
      if freed[index] then
        unreleased[index] := unreleased[index] - 1;
      end;
    end;
    stage1 := next_stage1;
    stage2 := next_stage2;
    release_read := granted;
  end;
end;

invariant "every slot sent is queued, in the pipeline or counted"
  slots_accounted();

invariant "the count lane holds the slots counted so far"
  forall tag: tag_t do
    given(tag) & command[tag].counted > 0
    -> (!isundefined(count_word[stream_of(tag)][seq_of(tag)].count)
        & count_word[stream_of(tag)][seq_of(tag)].current
        & count_word[stream_of(tag)][seq_of(tag)].count = command[tag].counted)
  end;

invariant "a tag is done exactly when all its slots are counted and it is not picked"
  forall tag: tag_t do
    (done[tag] -> given(tag))
    & (given(tag) -> done[tag] = (complete(tag) & !picked(tag)))
  end;

invariant "the release pick stands at the oldest unpicked tag of each stream"
  forall stream: stream_t do
    head[stream] = (seq_of(oldest(stream)) + picked_count(stream)) % stream_tags(stream)
  end;

-- Coverage

cover "a completion waits for a write of its word"
  held.valid & held_back();

cover "a completion waits two cycles"
  held.valid & held.waited = 2;

cover "a completion takes the lane being written"
  stage1.valid & stage2.valid & stage2.tag = stage1.completion.tag;

cover "a completion takes the lane written last cycle"
  stage1.valid & last_write.valid & last_write.tag = stage1.completion.tag
  & !(stage2.valid & stage2.tag = stage1.completion.tag);

cover "a first completion follows a write of another tag in its word"
  stage1.valid & stage1.newly & stage2.valid
  & same_word(stage2.tag, stage1.completion.tag) & stage2.tag != stage1.completion.tag;

cover "a newly given tag holds the count of its previous command"
  exists tag: tag_t do
    given(tag) & newly[tag] & !isundefined(count_word[stream_of(tag)][seq_of(tag)].count)
  end;

cover "a buffer entry holds a full slots field"
  exists source: source_t do
    buffer[source].count > 0 & buffer[source].entry[0].slots = FIELD_TOP
  end;

cover "one tag is queued in both boundary buffers"
  buffer[0].count > 0 & buffer[1].count > 0
  & buffer[0].entry[0].tag = buffer[1].entry[0].tag;

cover "a pending release read waits for a write of its word"
  pending.valid & stage2.valid & same_word(stage2.tag, pending.tag);

cover "both streams hold a done oldest tag"
  forall stream: stream_t do
    unreleased[stream] > 0 & complete(oldest(stream)) & !picked(oldest(stream))
  end;

cover "every tag is given"
  forall stream: stream_t do
    unreleased[stream] = stream_tags(stream)
  end;

cover "a done oldest tag waits the longest"
  exists stream: stream_t do
    waited[stream] = WAIT_LIMIT
  end;
