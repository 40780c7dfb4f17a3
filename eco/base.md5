0c63821d4030b0e2c1fd7af43617c9e6  6_final.v
ae15fa6903940ada43716225bd78618c  6_final.def
7d7c9fa9fa45507978679fed59627472  6_final.odb
3942bf9efac5f21f184e0646d3fb895c  6_final.sdc
