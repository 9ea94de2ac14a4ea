def bin_power(value):
    return (value[0] * value[0] + value[1] * value[1]) & 0xFFFFFFFF
