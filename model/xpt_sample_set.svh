// Sample set that a fade lane writes to an output FIFO
class xpt_sample_set;
  int source;
  int group;
  longint time_cs;
  longint write_low;
  longint write_high;
  sample_t fresh[4];
  bit fading;
  int old_source;
  longint old_since;
  int gain;
  bit resolved;
  sample_t choices[4][$];
endclass
