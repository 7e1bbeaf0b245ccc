# Every RVT cell of the layout becomes its SLVT twin
/^ *- / s/\(_ASAP7_75t\)_R /\1_SL /
