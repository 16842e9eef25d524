# ECO 1 of the stream partition: the alarm mask

# Besides the new mask registers, the alarm output takes a new cone
ECO_ENDPOINTS = port:alarm

# New loads of a register output whose frozen paths have less setup slack than this (ps) hang on
# one buffer of their own
ECO_ISOLATE_SLACK  = 30
ECO_ISOLATE_BUFFER = BUFx2_ASAP7_75t_R
