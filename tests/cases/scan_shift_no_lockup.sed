# corsica_pb
/^ DLLx1_ASAP7_75t_R scan_lockup_/,/;$/{
  s/^ DLLx1_ASAP7_75t_R \(scan_lockup_[0-9_]*\) (\.CLK([^)]*),/ BUFx2_ASAP7_75t_R \1 (/
  s/\.D(/.A(/
  s/\.Q(/.Y(/
}
