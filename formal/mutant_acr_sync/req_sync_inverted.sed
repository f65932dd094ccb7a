# Request synchronizer output inverted, as the drawn mutant does to u_acr_crossing.u_req_sync.q
s/^module sync_handshake #(/module sync_handshake_mutant #(/
s/^    \.q     (req_synced)$/    .q     (req_synced_flop)/
/^  logic             req_synced;$/a\
  logic             req_synced_flop;\
\
  assign req_synced = ~req_synced_flop;
