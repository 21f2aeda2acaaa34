/^ *- /s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /
