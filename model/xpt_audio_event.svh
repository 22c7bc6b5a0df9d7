// De-embedded audio packet
class xpt_audio_event;
  int input_index;
  int group;
  longint time_cs;
  bit passed;
  bit error_certain;
  bit error_possible;
  sample_t samples[4];
endclass
