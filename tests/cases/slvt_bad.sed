# Swap every RVT inverter and buffer to its SLVT twin
/^ *- [^ ]* \(INV\|BUF\)[A-Za-z0-9]*_ASAP7_75t_R / s/_ASAP7_75t_R /_ASAP7_75t_SL /
