-- ACKGEN responder against one RC requester over lossy links

const
  PSN_SPACE: 8;
  PSN_HALF: 4;
  MSN_SPACE: 4;
  WINDOW_PSNS: 3;
  WINDOW_MESSAGES: 2;
  LINK_DEPTH: 2;
  COALESCE_LIMIT: 2;
  AGE_LIMIT: 1;

type
  Psn: 0..PSN_SPACE-1;
  Distance: 0..PSN_SPACE-1;
  Msn: 0..MSN_SPACE-1;
  Length: 1..2;

  MessageKind: enum { SEND_ONE, SEND_TWO, READ_TWO };
  Message: record
    kind: MessageKind;
    first: Psn;
    responded: 0..2;
  end;

  Opcode: enum { SEND_MIDDLE, SEND_LAST, READ_REQUEST };
  Request: record
    psn: Psn;
    opcode: Opcode;
    ack_req: boolean;
    length: Length;
  end;

  ResponseKind: enum { ACK, RNR_NAK, SEQUENCE_NAK, FATAL_NAK, READ_RESPONSE };
  Response: record
    kind: ResponseKind;
    psn: Psn;
    msn: Msn;
    first: Psn;
  end;

  Syndrome: enum { SYN_ACK, SYN_RNR, SYN_SEQUENCE, SYN_FATAL, SYN_NONE };

  -- decision kinds as the receive path gives them
  Kind: enum { ACCEPTED, LAST, READ, RNR, NAK, READ_LAST };

  -- receive path results for one request packet
  Result: enum { GO, GO_SPLIT, REFUSE_RNR, REFUSE_NAK };

var
  -- requester
  next_psn: Psn;
  oldest: Psn;
  send_psn: Psn;
  sent_to: Psn;
  messages: array [0..WINDOW_MESSAGES-1] of Message;
  message_count: 0..WINDOW_MESSAGES;
  msn_done: Msn;
  failed: boolean;

  -- links
  requests: array [0..LINK_DEPTH-1] of Request;
  request_count: 0..LINK_DEPTH;
  responses: array [0..LINK_DEPTH-1] of Response;
  response_count: 0..LINK_DEPTH;

  -- responder state word and ready bit
  epsn: Psn;
  msn: Msn;
  syndrome: Syndrome;
  count: 0..COALESCE_LIMIT;
  age: 0..AGE_LIMIT;
  nak_sent: boolean;
  ready: boolean;
  split_pending: boolean;
  split_psn: Psn;

  -- a sequence NAK has left for the current epsn
  sequence_nak_built: boolean;

  -- a NAK, or an RNR or NAK result, is due and not yet built
  nak_owed: boolean;
  refusal_owed: boolean;

-- PSN arithmetic
function add(psn: Psn; n: 0..PSN_SPACE): Psn;
begin
  return (psn + n) % PSN_SPACE;
end;

function distance(low: Psn; high: Psn): Distance;
begin
  return (high + PSN_SPACE - low) % PSN_SPACE;
end;

function length_of(kind: MessageKind): Length;
begin
  if kind = SEND_ONE then
    return 1;
  end;
  return 2;
end;

function outstanding_psns(): 0..PSN_SPACE;
begin
  if message_count = 0 then
    return 0;
  end;
  return distance(messages[0].first, next_psn);
end;

-- message containing psn, or message_count when none does
function message_at(psn: Psn): 0..WINDOW_MESSAGES;
begin
  for i: 0..WINDOW_MESSAGES-1 do
    if i < message_count then
      if distance(messages[i].first, psn) < length_of(messages[i].kind) then
        return i;
      end;
    end;
  end;
  return message_count;
end;

-- MSN that a response at this position must carry
function msn_at(position: Psn): Msn;
var
  n: Msn;
begin
  n := msn_done;
  for i: 0..WINDOW_MESSAGES-1 do
    if i < message_count then
      if distance(oldest, add(messages[i].first, length_of(messages[i].kind)))
         <= distance(oldest, position) then
        n := (n + 1) % MSN_SPACE;
      end;
    end;
  end;
  return n;
end;

-- links
procedure send_request(request: Request);
begin
  if request_count < LINK_DEPTH then
    requests[request_count] := request;
    request_count := request_count + 1;
  end;
end;

procedure send_response(response: Response);
begin
  if response_count < LINK_DEPTH then
    responses[response_count] := response;
    response_count := response_count + 1;
  end;
end;

procedure pop_request();
begin
  for i: 0..LINK_DEPTH-2 do
    requests[i] := requests[i+1];
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_response();
begin
  for i: 0..LINK_DEPTH-2 do
    responses[i] := responses[i+1];
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- requester bookkeeping
procedure retire(position: Psn);
begin
  oldest := position;
  while message_count > 0
        & distance(messages[0].first, oldest) >= length_of(messages[0].kind) do
    for i: 0..WINDOW_MESSAGES-2 do
      messages[i] := messages[i+1];
    end;
    message_count := message_count - 1;
    undefine messages[message_count];
    msn_done := (msn_done + 1) % MSN_SPACE;
  end;
  if distance(oldest, send_psn) > distance(oldest, next_psn) then
    send_psn := oldest;
  end;
end;

-- first PSN at or above oldest that a READ still owes data for
function unread_start(i: 0..WINDOW_MESSAGES-1): Psn;
begin
  if distance(messages[i].first, oldest) < length_of(messages[i].kind) then
    return oldest;
  end;
  return messages[i].first;
end;

-- An acknowledgment past a READ whose data has not arrived is an implied NAK,
-- so the requester stops at the READ and asks for it again.
function acknowledged_to(position: Psn): Psn;
var
  start: Psn;
begin
  for i: 0..WINDOW_MESSAGES-1 do
    if i < message_count then
      if messages[i].kind = READ_TWO then
        start := unread_start(i);
        if distance(oldest, start) < distance(oldest, position) then
          assert messages[i].responded >= distance(messages[i].first, position)
                 | messages[i].responded = 2
            "acknowledgment covers a READ whose responses were never sent";
          return start;
        end;
      end;
    end;
  end;
  return position;
end;

function ack_req_choice(psn: Psn): boolean;
var
  i: 0..WINDOW_MESSAGES;
begin
  i := message_at(psn);
  return messages[i].kind = SEND_ONE
         | (messages[i].kind = SEND_TWO & psn != messages[i].first);
end;

function result_fits(result: Result; request: Request): boolean;
begin
  switch result
  case GO_SPLIT:
    return request.opcode = READ_REQUEST & request.length = 2;
  case REFUSE_RNR:
    return request.opcode != READ_REQUEST;
  else
    return true;
  endswitch;
end;

-- responder
procedure make_due(new_syndrome: Syndrome);
begin
  if new_syndrome != SYN_ACK then
    nak_owed := true;
  end;
  if new_syndrome = SYN_RNR | new_syndrome = SYN_FATAL then
    refusal_owed := true;
  end;
  syndrome := new_syndrome;
  count := 0;
  age := 0;
  ready := true;
end;

-- The transmit path queues a READ's responses when the READ is decided, so
-- they leave ahead of any later header of the QP. ACKGEN depends on that order.
procedure read_responses(psn: Psn; length: Length);
var
  response: Response;
  i: 0..WINDOW_MESSAGES;
begin
  response.kind := READ_RESPONSE;
  response.first := psn;
  response.psn := add(psn, length - 1);
  send_response(response);

  i := message_at(psn);
  if i < message_count then
    if messages[i].responded < distance(messages[i].first, add(psn, length)) then
      messages[i].responded := distance(messages[i].first, add(psn, length));
    end;
  end;
end;

procedure advance(n: Length);
begin
  epsn := add(epsn, n);
  sequence_nak_built := false;
  nak_owed := false;
  refusal_owed := false;
end;

procedure decide(kind: Kind; psn: Psn; length: Length; ack_req: boolean);
var
  d: Distance;
begin
  d := distance(epsn, psn);

  -- ahead
  if d != 0 & d < PSN_HALF then
    if !nak_sent then
      nak_sent := true;
      make_due(SYN_SEQUENCE);
    end;
    return;
  end;

  -- duplicate, and a duplicate READ is carried out again by the transmit path
  if d != 0 then
    if kind = READ | kind = READ_LAST then
      read_responses(psn, length);
    elsif !nak_sent then
      make_due(SYN_ACK);
    end;
    return;
  end;

  -- in order
  switch kind
  case RNR:
    nak_sent := true;
    make_due(SYN_RNR);
  case NAK:
    nak_sent := true;
    make_due(SYN_FATAL);
  case READ, READ_LAST:
    read_responses(psn, length);
    advance(length);
    if kind = READ_LAST then
      msn := (msn + 1) % MSN_SPACE;
    end;
    syndrome := SYN_NONE;
    count := 0;
    age := 0;
    nak_sent := false;
  case ACCEPTED, LAST:
    advance(1);
    if kind = LAST then
      msn := (msn + 1) % MSN_SPACE;
    end;
    syndrome := SYN_ACK;
    nak_sent := false;
    if ack_req | count + 1 >= COALESCE_LIMIT then
      make_due(SYN_ACK);
    else
      count := count + 1;
    end;
  endswitch;
end;

-- Only distances matter, so every state is turned to oldest PSN 0 and
-- completed MSN 0. This cuts the state space by PSN_SPACE * MSN_SPACE.
function shift(psn: Psn; base: Psn): Psn;
begin
  return distance(base, psn);
end;

procedure normalize();
var
  base: Psn;
  msn_base: Msn;
begin
  base := oldest;
  msn_base := msn_done;

  next_psn := shift(next_psn, base);
  oldest := shift(oldest, base);
  send_psn := shift(send_psn, base);
  sent_to := shift(sent_to, base);
  epsn := shift(epsn, base);
  if !isundefined(split_psn) then
    split_psn := shift(split_psn, base);
  end;
  for i: 0..WINDOW_MESSAGES-1 do
    if i < message_count then
      messages[i].first := shift(messages[i].first, base);
    end;
  end;
  for i: 0..LINK_DEPTH-1 do
    if i < request_count then
      requests[i].psn := shift(requests[i].psn, base);
    end;
    if i < response_count then
      responses[i].psn := shift(responses[i].psn, base);
      if !isundefined(responses[i].first) then
        responses[i].first := shift(responses[i].first, base);
      end;
      if !isundefined(responses[i].msn) then
        responses[i].msn := (responses[i].msn + MSN_SPACE - msn_base) % MSN_SPACE;
      end;
    end;
  end;
  msn := (msn + MSN_SPACE - msn_base) % MSN_SPACE;
  msn_done := 0;
end;

procedure restart();
begin
  next_psn := 0;
  oldest := 0;
  send_psn := 0;
  sent_to := 0;
  undefine messages;
  message_count := 0;
  msn_done := 0;
  failed := false;
  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
  epsn := 0;
  msn := 0;
  syndrome := SYN_NONE;
  count := 0;
  age := 0;
  nak_sent := false;
  ready := false;
  split_pending := false;
  undefine split_psn;
  sequence_nak_built := false;
  nak_owed := false;
  refusal_owed := false;
end;

startstate "connected"
  restart();
end;

-- requester
ruleset kind: MessageKind do
  rule "post message"
    !failed
    & message_count < WINDOW_MESSAGES
    & outstanding_psns() + length_of(kind) <= WINDOW_PSNS
  ==>
  begin
    messages[message_count].kind := kind;
    messages[message_count].first := next_psn;
    messages[message_count].responded := 0;
    message_count := message_count + 1;
    next_psn := add(next_psn, length_of(kind));
  end;
end;

-- Only the last packet of a SEND chooses ack_req.
ruleset ack_req: boolean do
  rule "transmit"
    !failed & send_psn != next_psn & (!ack_req | ack_req_choice(send_psn))
  ==>
  var
    i: 0..WINDOW_MESSAGES;
    request: Request;
  begin
    i := message_at(send_psn);
    assert i < message_count "transmit outside every message";
    request.psn := send_psn;
    request.ack_req := ack_req;
    request.length := 1;
    switch messages[i].kind
    case SEND_ONE:
      request.opcode := SEND_LAST;
    case SEND_TWO:
      if send_psn = messages[i].first then
        request.opcode := SEND_MIDDLE;
      else
        request.opcode := SEND_LAST;
      end;
    case READ_TWO:
      request.opcode := READ_REQUEST;
      request.length := 2 - distance(messages[i].first, send_psn);
    endswitch;

    send_request(request);
    send_psn := add(send_psn, request.length);
    if distance(oldest, send_psn) > distance(oldest, sent_to) then
      sent_to := send_psn;
    end;
  end;
end;

rule "requester timeout"
  !failed & message_count > 0 & send_psn != oldest
==>
begin
  send_psn := oldest;
end;

rule "requester takes response"
  response_count > 0
==>
var
  response: Response;
  position: Psn;
  limit: Psn;
  i: 0..WINDOW_MESSAGES;
begin
  response := responses[0];
  pop_response();

  if failed then
    -- drained until both links are empty
  elsif response.kind = READ_RESPONSE then
    if response.first = oldest then
      i := message_at(oldest);
      assert i < message_count & messages[i].kind = READ_TWO
        "READ response at a PSN that is no READ";
      retire(add(response.psn, 1));
    end;
  else
    if response.kind = ACK then
      position := add(response.psn, 1);
      assert distance(oldest, position) <= distance(oldest, sent_to)
        "ACK for a PSN that was never sent";
    else
      position := response.psn;
      assert distance(oldest, position) < distance(oldest, sent_to)
        "NAK for a PSN that was never sent";
    end;
    assert response.msn = msn_at(position) "MSN went back or skipped a message";

    switch response.kind
    case ACK:
      limit := acknowledged_to(position);
      retire(limit);
      if limit != position then
        send_psn := limit;
      end;
    case RNR_NAK, SEQUENCE_NAK:
      limit := acknowledged_to(position);
      retire(limit);
      send_psn := limit;
    case FATAL_NAK:
      failed := true;
    endswitch;
  end;
  normalize();
end;

rule "reconnect after fatal NAK"
  failed & request_count = 0 & response_count = 0
==>
begin
  restart();
end;

-- links lose words
rule "request lost"
  request_count > 0
==>
begin
  pop_request();
end;

rule "response lost"
  response_count > 0
==>
begin
  pop_response();
end;

-- receive path and ACKGEN decisions
ruleset result: Result do
  rule "responder takes request"
    request_count > 0 & !split_pending & result_fits(result, requests[0])
  ==>
  var
    request: Request;
  begin
    request := requests[0];
    pop_request();
    switch result
    case GO:
      switch request.opcode
      case SEND_MIDDLE:
        decide(ACCEPTED, request.psn, 1, request.ack_req);
      case SEND_LAST:
        decide(LAST, request.psn, 1, request.ack_req);
      case READ_REQUEST:
        decide(READ_LAST, request.psn, request.length, false);
      endswitch;
    case GO_SPLIT:
      decide(READ, request.psn, 1, false);
      split_pending := true;
      split_psn := add(request.psn, 1);
    case REFUSE_RNR:
      decide(RNR, request.psn, 1, request.ack_req);
    case REFUSE_NAK:
      decide(NAK, request.psn, 1, request.ack_req);
    endswitch;
  end;
end;

rule "responder takes second part of a split READ"
  split_pending
==>
begin
  decide(READ_LAST, split_psn, 1, false);
  split_pending := false;
  undefine split_psn;
end;

rule "sweep step"
  count > 0
==>
begin
  if age + 1 >= AGE_LIMIT then
    make_due(syndrome);
  else
    age := age + 1;
  end;
end;

-- The header is built from the state as it stands when the ready bit is taken.
rule "header built"
  ready
==>
var
  response: Response;
begin
  assert !nak_owed | syndrome != SYN_ACK "NAK replaced by an ACK before it was sent";
  assert !refusal_owed | syndrome = SYN_RNR | syndrome = SYN_FATAL
    "RNR or NAK result replaced before it was sent";
  nak_owed := false;
  refusal_owed := false;
  ready := false;
  if syndrome != SYN_NONE then
    response.msn := msn;
    response.psn := epsn;
    switch syndrome
    case SYN_ACK:
      response.kind := ACK;
      response.psn := add(epsn, PSN_SPACE - 1);
    case SYN_RNR:
      response.kind := RNR_NAK;
    case SYN_SEQUENCE:
      assert !sequence_nak_built "second sequence NAK for one PSN";
      sequence_nak_built := true;
      response.kind := SEQUENCE_NAK;
    case SYN_FATAL:
      response.kind := FATAL_NAK;
    endswitch;
    send_response(response);
  end;
end;

-- properties
invariant "window holds"
  distance(oldest, sent_to) <= distance(oldest, next_psn)
  & distance(oldest, send_psn) <= distance(oldest, next_psn)
  & outstanding_psns() <= WINDOW_PSNS;

invariant "responder never passes the requester"
  failed | distance(oldest, epsn) <= distance(oldest, sent_to);

liveness "every message can complete"
  message_count = 0 & !failed;
