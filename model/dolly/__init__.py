from .decode import (OFF, UART, SPI, I2C, CAN, OK, FRAMING, CHECK, STUFF, TRUNCATED,
                     OVERLONG, NACK, Frame, Settings, PodDecoder, can_crc)
from .engine import Write, Predicates, Result, run, frame_beats, PODS, PREDICATES
