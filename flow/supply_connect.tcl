# Supply pins of the cells that repair and legalization added
global_connect
