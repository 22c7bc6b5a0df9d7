// Expected output word of one cycle, before rewriting
typedef struct {
  longint cycle;
  bit care;
  bit valid;
  int sub;
  logic [19:0] data;
  int source;
  // Line structure roles, for both channels
  int position_role;
  bit covered;
  bit sav;
  int line_a;
  int line_b;
  // ANC roles by channel, 0 for C and 1 for Y
  int anc_role[2];
  int anc_index[2];
  // Re-embedded audio packet in the C channel of sub-stream 0
  bit audio;
  int audio_group;
  int audio_set;
  bit audio_silence;
  bit audio_maybe_silent;
} out_word_t;
